// Free list unit testbench

`timescale 1ns / 1ps

module free_list_tb;

  localparam longint WAIT_LIMIT = 200000;

  // Band description, each input FIFO entry {record, end of row, column}
  typedef struct {
    int rows;
    int width;
    logic [17:0] words[$];
  } band_t;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        word_valid;
  logic        word_ready;
  logic [15:0] word_data;
  logic        word_record;
  logic        word_eor;
  logic        band_start = 1'b0;
  logic [10:0] band_rows = '0;
  logic [14:0] band_width = '0;
  logic        load_busy;
  logic        sort_busy;
  logic        band_overflow;
  logic        width_error;
  logic        item_valid;
  logic        item_ready = 1'b1;
  logic        item_end;
  logic        item_skip;
  logic [9:0]  item_row;
  logic [13:0] item_column;
  logic [10:0] item_rows;
  logic [14:0] item_width;
  logic [7:0]  bist_edge_mismatch;
  logic [1:0]  bist_link_mismatch;
  logic [1:0]  bist_table_a_mismatch;
  logic [1:0]  bist_table_b_mismatch;

  always #5 clock = ~clock;

  memory_system dut (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_data(word_data),
    .word_record(word_record),
    .word_eor(word_eor),
    .band_start(band_start),
    .band_rows(band_rows),
    .band_width(band_width),
    .load_busy(load_busy),
    .sort_busy(sort_busy),
    .band_overflow(band_overflow),
    .width_error(width_error),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_end(item_end),
    .item_skip(item_skip),
    .item_row(item_row),
    .item_column(item_column),
    .item_rows(item_rows),
    .item_width(item_width),
    .bist_enable(1'b0),
    .bist_edge_address('0),
    .bist_edge_write(1'b0),
    .bist_edge_read(1'b0),
    .bist_edge_data(1'b0),
    .bist_edge_expect(1'b0),
    .bist_edge_mismatch(bist_edge_mismatch),
    .bist_link_address('0),
    .bist_link_write(1'b0),
    .bist_link_read(1'b0),
    .bist_link_data(1'b0),
    .bist_link_expect(1'b0),
    .bist_link_mismatch(bist_link_mismatch),
    .bist_table_a_address('0),
    .bist_table_a_write(1'b0),
    .bist_table_a_read(1'b0),
    .bist_table_a_data(1'b0),
    .bist_table_a_expect(1'b0),
    .bist_table_b_address('0),
    .bist_table_b_write(1'b0),
    .bist_table_b_read(1'b0),
    .bist_table_b_data(1'b0),
    .bist_table_b_expect(1'b0),
    .bist_table_a_mismatch(bist_table_a_mismatch),
    .bist_table_b_mismatch(bist_table_b_mismatch)
  );

  // Test state
  int          errors = 0;
  longint      cycle = 0;
  int          ready_percent = 100;
  logic [17:0] feed_words [$];
  int          feed_next = 0;
  int          expected_items [$];
  int          band_sizes [$];
  int          bands_done = 0;
  int          item_base = 0;
  int          item_index = 0;

  // Timing of the sort ends
  longint      sort_start_cycle = -1;
  longint      sort_end_cycle = -10;
  bit          ended_half = 1'b0;
  longint      last_write_cycle = -1;
  longint      last_return_cycle = -1;
  bit          last_return_pushed = 1'b0;
  int          checks_made = 0;
  int          ends_on_push = 0;
  int          ends_on_direct = 0;
  int          least_margin = 1000000;
  int          starts_after_end = 0;
  int          loads_after_end = 0;
  longint      late_grants = 0;
  longint      late_returns = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s", message);
    end
  endfunction

  // Offer the queued words in order
  always_comb begin
    word_valid = feed_next < feed_words.size();
    word_data = '0;
    word_record = 1'b0;
    word_eor = 1'b0;
    if (word_valid) begin
      word_data = feed_words[feed_next][15:0];
      word_record = feed_words[feed_next][17];
      word_eor = feed_words[feed_next][16];
    end
  end

  always @(posedge clock) begin
    cycle <= cycle + 1;
    item_ready <= $urandom_range(0, 99) < ready_percent;
    if (word_valid && word_ready) begin
      feed_next <= feed_next + 1;
    end
  end

  // Check the item stream against the stable sort of each band
  always @(posedge clock) begin
    if (reset_n && item_valid && item_ready) begin
      if (bands_done >= band_sizes.size()) begin
        fail($sformatf("item at cycle %0d with no band started", cycle));
      end else if (item_end) begin
        if (item_index != band_sizes[bands_done]) begin
          fail($sformatf("band %0d: end after %0d of %0d records", bands_done, item_index, band_sizes[bands_done]));
        end
        $display("  band %0d done at cycle %0d: %0d records", bands_done, cycle, item_index);
        item_base += band_sizes[bands_done];
        bands_done++;
        item_index = 0;
      end else begin
        if (item_index >= band_sizes[bands_done]) begin
          fail($sformatf("band %0d: extra record row %0d column %0d", bands_done, item_row, item_column));
        end else if ({item_row, item_column} != 24'(expected_items[item_base + item_index])) begin
          fail($sformatf("band %0d item %0d: row %0d column %0d, expected row %0d column %0d", bands_done, item_index,
                         item_row, item_column, expected_items[item_base + item_index] >> 14,
                         expected_items[item_base + item_index] & 16'h3fff));
        end
        item_index++;
      end
    end
  end

  // Read a link word from the kit's macro model
  function automatic logic [15:0] link_word(bit half, int block);
    if (half) begin
      return dut.u_link_h1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[block];
    end
    return dut.u_link_h0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[block];
  endfunction

  // Check that every block of the sorted half is back in the free list
  // The free list's state is taken in the cycle after the sweep took the end
  // item, and its stacks are walked a cycle later, once a link write granted
  // in the end cycle has passed the half port's registers into the macro.
  task automatic check_free_list(int band, bit half);
    bit         held [1024];
    int         count = 0;
    int         ready_count;
    int         ready_read;
    int         unused;
    logic [9:0] ready [$];
    logic [9:0] top [4];
    logic [3:0] filled;
    logic [3:0] locked;

    // Take the free list's state after the end
    @(negedge clock);
    if (!reset_n) return;
    if (dut.column_free_valid || dut.bucket_free_valid) begin
      fail($sformatf("band %0d: a chain reader still returns a block after the end", band));
    end
    ready_count = int'(dut.u_free_list.ready_count);
    ready_read = int'(dut.u_free_list.ready_read);
    for (int i = 0; i < ready_count; i++) begin
      ready.push_back(dut.u_free_list.ready_block[(ready_read + i) % 16]);
    end
    unused = int'(dut.u_free_list.unused);
    for (int s = 0; s < 4; s++) begin
      top[s] = dut.u_free_list.top[s];
    end
    filled = dut.u_free_list.filled;
    locked = dut.u_free_list.locked;

    // Count the ready buffer, the unused range and the stacks
    @(negedge clock);
    if (!reset_n) return;
    foreach (held[b]) held[b] = 1'b0;
    foreach (ready[i]) begin
      if (held[ready[i]]) fail($sformatf("band %0d: block %0d held twice in the ready buffer", band, ready[i]));
      held[ready[i]] = 1'b1;
      count++;
    end
    for (int b = unused; b < 1024; b++) begin
      if (held[b]) fail($sformatf("band %0d: block %0d held twice, in the ready buffer and the unused range", band, b));
      held[b] = 1'b1;
      count++;
    end
    for (int s = 0; s < 4; s++) begin
      logic [15:0] word;
      bit          more;
      int          block;
      int          depth = 0;

      // Start below a top whose pop is in flight, since that top is already in the ready buffer
      if (locked[s]) begin
        word = link_word(half, int'(top[s]));
        more = word[10];
        block = int'(word[9:0]);
      end else begin
        more = filled[s];
        block = int'(top[s]);
      end
      while (more && depth < 1024) begin
        if (block % 4 != s) fail($sformatf("band %0d: block %0d on stack %0d", band, block, s));
        if (held[block]) fail($sformatf("band %0d: block %0d held twice, found again on stack %0d", band, block, s));
        held[block] = 1'b1;
        count++;
        depth++;
        word = link_word(half, block);
        more = word[10];
        block = int'(word[9:0]);
      end
    end
    if (count != 1024) begin
      int missing = -1;
      foreach (held[b]) begin
        if (!held[b] && missing < 0) missing = b;
      end
      fail($sformatf("band %0d: free list holds %0d of 1024 blocks after the end, block %0d missing", band, count,
                     missing));
    end
    checks_made++;
  endtask

  // Watch the free list around each sort end
  always @(negedge clock) begin
    if (reset_n) begin
      if (dut.sort_start) begin
        sort_start_cycle = cycle;
        if (cycle == sort_end_cycle + 1) starts_after_end++;
      end
      if (dut.load_start && !dut.sort_active && dut.load_half == ended_half && cycle - sort_end_cycle <= 2) begin
        loads_after_end++;
      end
      if (dut.free_link_grant && dut.free_link_write) begin
        last_write_cycle = cycle;
      end
      if ((dut.column_free_valid && dut.column_free_ready) || (dut.bucket_free_valid && dut.bucket_free_ready)) begin
        last_return_cycle = cycle;
        last_return_pushed = !dut.u_free_list.direct;
        if (!dut.sort_active) late_returns++;
      end
      if (dut.free_link_grant && !dut.sort_active) begin
        late_grants++;
      end
      if (dut.sort_done) begin
        sort_end_cycle = cycle;
        ended_half = dut.sort_half;
        if (!item_skip && last_return_cycle > sort_start_cycle) begin
          if (last_return_pushed) begin
            ends_on_push++;
            if (int'(cycle - last_write_cycle) < least_margin) least_margin = int'(cycle - last_write_cycle);
          end else begin
            ends_on_direct++;
          end
        end
        if (!item_skip) begin
          fork
            check_free_list(bands_done, dut.sort_half);
          join_none
        end
      end
    end
  end

  // Expect the records of a band in stable column order
  function automatic void expect_band(band_t band);
    int records[$];
    int keys[$];
    int row = 0;
    foreach (band.words[i]) begin
      if (band.words[i][17]) begin
        records.push_back((row << 14) | int'(band.words[i][13:0]));
      end
      if (band.words[i][16]) begin
        row++;
      end
    end
    foreach (records[i]) begin
      keys.push_back(((records[i] & 16'h3fff) << 16) | i);
    end
    keys.sort();
    foreach (keys[i]) begin
      int index = keys[i] % 65536;
      expected_items.push_back(records[index]);
    end
    band_sizes.push_back(records.size());
  endfunction

  // Add a boundary as its own input FIFO entry
  function automatic void add_boundary(ref band_t band, input int column);
    band.words.push_back({2'b10, 16'(column)});
  endfunction

  // End a row as the input port does
  // An end of row that follows a boundary goes into the boundary's entry, and
  // any other is a bare end-of-row entry.
  function automatic void add_end_of_row(ref band_t band);
    int last = band.words.size() - 1;
    if (last >= 0 && band.words[last][17:16] == 2'b10) begin
      band.words[last][16] = 1'b1;
    end else begin
      band.words.push_back(18'h10000);
    end
  endfunction

  // Given columns in every row
  function automatic band_t column_band(int rows, int width, int columns[$]);
    band_t band;
    band.rows = rows;
    band.width = width;
    for (int r = 0; r < rows; r++) begin
      foreach (columns[i]) add_boundary(band, columns[i]);
      add_end_of_row(band);
    end
    return band;
  endfunction

  // Up to the given number of random columns in every row
  function automatic band_t random_band(int rows, int width, int most);
    band_t band;
    band.rows = rows;
    band.width = width;
    for (int r = 0; r < rows; r++) begin
      int count = $urandom_range(0, most);
      for (int i = 0; i < count; i++) add_boundary(band, $urandom_range(0, width - 1));
      add_end_of_row(band);
    end
    return band;
  endfunction

  // Records in a few columns of the band's last bucket
  // The merge ends well before the sweep, so the ready buffer is full at the
  // end, and every block that the column reader returns then is pushed onto a
  // stack through a link write.
  function automatic band_t last_bucket_band(int rows, int width, int count);
    int columns[$];
    int first = (width - 1) & ~63;
    for (int i = 0; i < count; i++) columns.push_back($urandom_range(first, width - 1));
    return column_band(rows, width, columns);
  endfunction

  // Start a band as soon as the load side is free
  task automatic start_band(band_t band);
    while (load_busy) @(negedge clock);
    expect_band(band);
    foreach (band.words[i]) feed_words.push_back(band.words[i]);
    band_start = 1'b1;
    band_rows = 11'(band.rows);
    band_width = 15'(band.width);
    @(negedge clock);
    band_start = 1'b0;
  endtask

  // Wait for a band's end, or for every band
  // A chain that the free list has broken can hold the sort forever, so each
  // wait ends the run after its limit.
  task automatic wait_end(string name);
    longint first = cycle;
    while (!dut.sort_done) begin
      @(negedge clock);
      if (cycle - first > WAIT_LIMIT) begin
        fail($sformatf("%s: no band end within %0d cycles, %0d of %0d bands done", name, WAIT_LIMIT, bands_done,
                       band_sizes.size()));
        $finish;
      end
    end
  endtask

  task automatic wait_bands(string name);
    while (bands_done < band_sizes.size()) begin
      wait_end(name);
      @(negedge clock);
    end
    repeat (4) @(negedge clock);
  endtask

  // Queue the bands, each loading while the one before sorts
  task automatic run_queued(string name, band_t list[$]);
    $display("Running %s: %0d band(s)", name, list.size());
    foreach (list[i]) start_band(list[i]);
    wait_bands(name);
  endtask

  // Start each band in the cycle in which the sweep takes the end of the one before
  // Its load then goes to the half that has just ended its sort, one cycle later.
  task automatic run_after_end(string name, band_t list[$]);
    $display("Running %s: %0d band(s)", name, list.size());
    start_band(list[0]);
    for (int i = 1; i < list.size(); i++) begin
      wait_end(name);
      start_band(list[i]);
    end
    wait_bands(name);
  endtask

  // Reset the memory system between clock edges, and forget the bands in it
  task automatic reset_system(int cycles);
    reset_n = 1'b0;
    feed_words.delete();
    feed_next = 0;
    expected_items.delete();
    band_sizes.delete();
    bands_done = 0;
    item_base = 0;
    item_index = 0;
    repeat (cycles) @(negedge clock);
    reset_n = 1'b1;
    @(negedge clock);
  endtask

  // Reset in each cycle from before the band's last free list write to after its end
  task automatic run_reset_sweep(string name, band_t band, band_t after);
    longint first;
    int     write_offset;
    int     end_offset;
    $display("Running %s", name);

    // Measure the band's timing from its start
    reset_system(3);
    first = cycle;
    start_band(band);
    wait_bands(name);
    write_offset = int'(last_write_cycle - first);
    end_offset = int'(sort_end_cycle - first);
    $display("  last free list write %0d cycles and end %0d cycles after the start", write_offset, end_offset);
    if (write_offset <= 0 || write_offset >= end_offset) begin
      fail($sformatf("%s: no free list write before the end", name));
    end

    // Repeat it with a core reset in each cycle of the window
    for (int offset = write_offset - 3; offset <= end_offset + 3; offset++) begin
      reset_system(3);
      first = cycle;
      start_band(band);
      while (cycle - first < offset) @(negedge clock);
      $display("  core reset %0d cycles after the start, %0d from the end", offset, offset - end_offset);
      reset_system(4);
      start_band(after);
      wait_bands(name);
    end
  endtask

  initial begin
    band_t list[$];
    int columns[$];

    // Release reset between clock edges, since it opens clock gates
    repeat (5) @(negedge clock);
    reset_n = 1'b1;
    repeat (5) @(negedge clock);

    // Ends with a full ready buffer, each band loading while the one before sorts
    list.delete();
    for (int i = 0; i < 8; i++) begin
      list.push_back(last_bucket_band($urandom_range(20, 300), $urandom_range(64, 16384), $urandom_range(1, 12)));
    end
    run_queued("ends on a full ready buffer", list);

    // A long sort, then a short band whose sort starts in the cycle after its end
    list.delete();
    for (int i = 0; i < 4; i++) begin
      columns.delete();
      for (int c = 0; c < 24; c++) columns.push_back(c * 41 + i);
      list.push_back(column_band(300, 1000, columns));
      list.push_back(random_band($urandom_range(1, 20), $urandom_range(64, 3000), 6));
    end
    run_queued("sort start after the end", list);

    // Each band loads into the half whose sort has just ended
    list.delete();
    for (int i = 0; i < 8; i++) begin
      if (i % 2 == 0) begin
        list.push_back(last_bucket_band($urandom_range(20, 200), $urandom_range(64, 16384), $urandom_range(1, 8)));
      end else begin
        list.push_back(random_band($urandom_range(10, 200), $urandom_range(64, 16384), 30));
      end
    end
    run_after_end("load after the end", list);

    // Near the guaranteed size, then random bands with stalls on the item stream
    list.delete();
    columns.delete();
    for (int c = 0; c < 11; c++) columns.push_back(c * 64 + 7);
    list.push_back(column_band(1024, 2000, columns));
    list.push_back(random_band(600, 16384, 18));
    run_queued("large bands", list);
    ready_percent = 40;
    list.delete();
    for (int i = 0; i < 10; i++) begin
      list.push_back(random_band($urandom_range(1, 120), $urandom_range(1, 16384), $urandom_range(0, 25)));
    end
    run_queued("random with stalls", list);
    ready_percent = 100;

    // Core reset around the end of a sort, then a band on the same memory
    columns.delete();
    for (int c = 0; c < 6; c++) columns.push_back(960 + c * 5);
    run_reset_sweep("reset around the end", column_band(120, 1000, columns), random_band(60, 1200, 20));

    $display("free list: %0d band ends checked for every block back in the free list", checks_made);
    $display("free list: last returned block pushed onto a stack at %0d band ends, at least %0d cycles before the end, and taken directly at %0d",
             ends_on_push, least_margin, ends_on_direct);
    $display("free list: %0d sort starts in the cycle after an end, %0d loads into the half whose sort had just ended",
             starts_after_end, loads_after_end);
    $display("free list: %0d link accesses and %0d returned blocks granted while no half sorted", late_grants,
             late_returns);
    if (ends_on_push == 0 || starts_after_end == 0 || loads_after_end == 0) begin
      fail("the cases did not reach the timing that they are written for");
    end

    // Open every clock gate with scan_en
    $display("free list: scan_en opens every clock gate");
    @(negedge clock);
    scan_en = 1'b1;
    repeat (8) @(negedge clock);
    scan_en = 1'b0;
    repeat (2) @(negedge clock);
    errors += clock_gate_checks::report("free list");

    if (errors == 0) begin
      $display("PASS free_list_tb: %0d bands", checks_made);
    end else begin
      $display("FAIL free_list_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
