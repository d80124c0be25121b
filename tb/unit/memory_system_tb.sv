// Memory system unit testbench

`timescale 1ns / 1ps

module memory_system_tb;

  import rotator_pkg::*;

  localparam int MAX_BANDS = 64;

  // Band description, one element of each queue for each input FIFO entry
  typedef struct {
    int rows;
    int width;
    int words[$];
    int record[$];
    int eor[$];
  } band_t;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        word_valid;
  logic        word_ready;
  logic [15:0] word_data;
  logic        word_record;
  logic        word_eor;
  logic        band_start;
  logic [10:0] band_rows;
  logic [14:0] band_width;
  logic        load_busy;
  logic        sort_busy;
  logic        band_overflow;
  logic        width_error;
  logic        item_valid;
  logic        item_ready;
  logic        item_end;
  logic        item_skip;
  logic [9:0]  item_row;
  logic [13:0] item_column;
  logic [10:0] item_rows;
  logic [14:0] item_width;
  logic        bist_enable = 1'b0;
  logic [10:0] bist_edge_address = '0;
  logic        bist_edge_write = 1'b0;
  logic        bist_edge_read = 1'b0;
  logic        bist_table_a_write = 1'b0;
  logic        bist_table_a_read = 1'b0;
  logic        bist_table_b_write = 1'b0;
  logic        bist_table_b_read = 1'b0;
  logic        bist_data = 1'b0;
  logic        bist_expect = 1'b0;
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
    .bist_enable(bist_enable),
    .bist_edge_address(bist_edge_address),
    .bist_edge_write(bist_edge_write),
    .bist_edge_read(bist_edge_read),
    .bist_edge_data(bist_data),
    .bist_edge_expect(bist_expect),
    .bist_edge_mismatch(bist_edge_mismatch),
    .bist_link_address(bist_edge_address[9:0]),
    .bist_link_write(bist_edge_write),
    .bist_link_read(bist_edge_read),
    .bist_link_data(bist_data),
    .bist_link_expect(bist_expect),
    .bist_link_mismatch(bist_link_mismatch),
    .bist_table_a_address(bist_edge_address[7:0]),
    .bist_table_a_write(bist_table_a_write),
    .bist_table_a_read(bist_table_a_read),
    .bist_table_a_data(bist_data),
    .bist_table_a_expect(bist_expect),
    .bist_table_b_address(bist_edge_address[7:0]),
    .bist_table_b_write(bist_table_b_write),
    .bist_table_b_read(bist_table_b_read),
    .bist_table_b_data(bist_data),
    .bist_table_b_expect(bist_expect),
    .bist_table_b_mismatch(bist_table_b_mismatch),
    .bist_table_a_mismatch(bist_table_a_mismatch)
  );

  // Test state
  band_t       bands[$];
  int          expected_items[MAX_BANDS][$];
  bit          expected_skip[MAX_BANDS];
  int          expected_errors;
  int          expected_overflows;
  int          errors = 0;
  int          seen_errors = 0;
  int          seen_overflows = 0;
  int          bands_done = 0;
  int          item_index = 0;
  int          ready_percent = 100;
  int          word_percent = 100;
  bit          measure = 0;
  longint      stall_link_up = 0;
  longint      stall_starved = 0;
  longint      stall_pop = 0;
  longint      stall_link = 0;
  longint      pending_link_up = 0;
  longint      empty_waits = 0;
  longint      pending_starved = 0;
  longint      pending_pop = 0;
  longint      pending_link = 0;

  // Throughput counters of one band
  longint      cycle = 0;
  longint      bucket_first;
  longint      bucket_last;
  longint      bucket_count;
  longint      merge_first;
  longint      merge_last;
  longint      merge_count;
  longint      sweep_first;
  longint      sweep_last;
  longint      sweep_count;

  // Build the expected item stream of a band
  function automatic void expect_band(int index, band_t band);
    int order[$];
    int columns[$];
    int fill[256];
    int blocks = 0;
    int row = 0;
    bit overflow = 0;
    int records = 0;
    foreach (fill[b]) fill[b] = 0;
    for (int i = 0; i < band.words.size(); i++) begin
      int word = band.words[i];
      int column = word & 16'h7fff;
      int bucket = column >> 6;
      if (band.record[i] && ((word & 16'h8000) != 0 || column > band.width)) begin
        expected_errors++;
      end else if (band.record[i] && column < band.width && !overflow) begin
        if (fill[bucket] == 0 || fill[bucket] == 16) begin
          if (blocks == USABLE_BLOCKS) begin
            overflow = 1;
            expected_overflows++;
          end else begin
            blocks++;
            fill[bucket] = 1;
          end
        end else begin
          fill[bucket]++;
        end
        if (!overflow) begin
          order.push_back((row << 14) | column);
          records++;
        end
      end
      if (band.eor[i]) row++;
    end
    expected_skip[index] = overflow;
    expected_items[index].delete();
    if (!overflow) begin
      // Stable sort by column
      for (int c = 0; c < band.width; c++) columns.push_back(0);
      foreach (order[i]) columns[order[i] & 16'h3fff]++;
      for (int c = 0; c < band.width; c++) begin
        if (columns[c] != 0) begin
          foreach (order[i]) begin
            if ((order[i] & 16'h3fff) == c) begin
              expected_items[index].push_back(order[i]);
            end
          end
        end
      end
    end
  endfunction

  // Add a boundary as its own input FIFO entry
  function automatic void add_boundary(ref band_t band, input int column);
    band.words.push_back(column);
    band.record.push_back(1);
    band.eor.push_back(0);
  endfunction

  // End a row as the input port does
  // An end of row that follows a boundary goes into the boundary's entry, and
  // any other is a bare end-of-row entry.
  function automatic void add_end_of_row(ref band_t band);
    int last = band.words.size() - 1;
    if (last >= 0 && band.record[last] && !band.eor[last]) begin
      band.eor[last] = 1;
    end else begin
      band.words.push_back(0);
      band.record.push_back(0);
      band.eor.push_back(1);
    end
  endfunction

  // Make a random band
  function automatic band_t random_band(int rows, int width, int most);
    band_t band;
    band.rows = rows;
    band.width = width;
    for (int r = 0; r < rows; r++) begin
      int count = $urandom_range(0, most);
      for (int i = 0; i < count; i++) begin
        int kind = $urandom_range(0, 99);
        int column;
        if (kind < 3) begin
          column = width;
        end else if (kind < 5) begin
          column = $urandom_range(width + 1, 32767);
        end else if (kind < 6) begin
          column = 16'h8000 | $urandom_range(0, width - 1);
        end else begin
          column = $urandom_range(0, width - 1);
        end
        add_boundary(band, column);
      end
      add_end_of_row(band);
    end
    return band;
  endfunction

  // Every column in every row
  function automatic band_t dense_band(int rows, int width);
    band_t band;
    band.rows = rows;
    band.width = width;
    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < width; c++) begin
        add_boundary(band, c);
      end
      add_end_of_row(band);
    end
    return band;
  endfunction

  // Given columns in every row
  function automatic band_t column_band(int rows, int width, int columns[$]);
    band_t band;
    band.rows = rows;
    band.width = width;
    for (int r = 0; r < rows; r++) begin
      foreach (columns[i]) begin
        add_boundary(band, columns[i]);
      end
      add_end_of_row(band);
    end
    return band;
  endfunction

  // Fourteen full buckets and one more holding the given number of records
  function automatic band_t full_band(int last_records);
    band_t band;
    band.rows = 1024;
    band.width = 1000;
    for (int r = 0; r < 1024; r++) begin
      for (int b = 0; b < 14; b++) begin
        add_boundary(band, b * 64 + (r % 64));
      end
      if (r < last_records) begin
        add_boundary(band, 14 * 64 + 5);
      end
      add_end_of_row(band);
    end
    return band;
  endfunction

  // Seventeen records in every column of 14 buckets, so each bucket doubles its blocks in the merge
  function automatic band_t spread_band();
    band_t band;
    band.rows = 17;
    band.width = 16384;
    for (int r = 0; r < 17; r++) begin
      for (int b = 0; b < 14; b++) begin
        for (int c = 0; c < 64; c++) begin
          add_boundary(band, b * 1024 + c);
        end
      end
      if (r < 2) begin
        for (int c = 0; c < 56; c++) begin
          add_boundary(band, 16000 + c);
        end
      end
      add_end_of_row(band);
    end
    return band;
  endfunction

  // Feed the words of all queued bands in order
  int feed_band = 0;
  int feed_word = 0;
  int feed_jump = -1;
  bit word_offer = 1'b1;

  always @(posedge clock) begin
    if (feed_jump >= 0) begin
      feed_band <= feed_jump;
      feed_word <= 0;
      feed_jump <= -1;
    end else if (word_valid && word_ready) begin
      feed_word <= feed_word + 1;
      if (feed_word + 1 == bands[feed_band].words.size()) begin
        feed_band <= feed_band + 1;
        feed_word <= 0;
      end
    end
  end

  always_comb begin
    word_valid = 1'b0;
    word_data = '0;
    word_record = 1'b0;
    word_eor = 1'b0;
    if (feed_band < bands.size() && word_offer) begin
      word_valid = 1'b1;
      word_data = 16'(bands[feed_band].words[feed_word]);
      word_record = bands[feed_band].record[feed_word] != 0;
      word_eor = bands[feed_band].eor[feed_word] != 0;
    end
  end

  // Check the item stream
  always @(posedge clock) begin
    cycle <= cycle + 1;
    item_ready <= $urandom_range(0, 99) < ready_percent;
    word_offer <= $urandom_range(0, 99) < word_percent;
    if (reset_n && width_error) seen_errors++;
    if (measure && merge_count > 0 && !dut.u_merge_pass.append) begin
      if (dut.u_merge_pass.column_state != 0) pending_link_up++;
      else if (!dut.u_merge_pass.record_valid) pending_starved++;
      else if (dut.u_merge_pass.need_block && !dut.u_merge_pass.pop_valid) pending_pop++;
      else pending_link++;
    end
    if (measure && dut.u_merge_pass.append) begin
      stall_link_up += pending_link_up;
      stall_starved += pending_starved;
      stall_pop += pending_pop;
      stall_link += pending_link;
      pending_link_up = 0;
      pending_starved = 0;
      pending_pop = 0;
      pending_link = 0;
    end
    if (reset_n && dut.u_merge_pass.record_valid && dut.u_merge_pass.need_block && !dut.u_merge_pass.pop_valid
        && dut.u_free_list.filled == 0 && dut.u_free_list.unused[10]) begin
      empty_waits++;
    end
    if (reset_n && band_overflow) begin
      seen_overflows++;
      $display("  band overflow at cycle %0d", cycle);
    end
    if (dut.record_valid) begin
      if (bucket_count == 0) bucket_first = cycle;
      bucket_last = cycle;
      bucket_count++;
    end
    if (dut.u_merge_pass.append) begin
      if (merge_count == 0) merge_first = cycle;
      merge_last = cycle;
      merge_count++;
    end
    if (reset_n && item_valid && item_ready) begin
      if (item_rows != 11'(bands[bands_done].rows) || item_width != 15'(bands[bands_done].width)) begin
        $display("ERROR band %0d: item geometry %0d x %0d", bands_done, item_rows, item_width);
        errors++;
      end
      if (item_end) begin
        if (item_index != expected_items[bands_done].size()) begin
          $display("ERROR band %0d: end after %0d of %0d records", bands_done, item_index, expected_items[bands_done].size());
          errors++;
        end
        if (item_skip != expected_skip[bands_done]) begin
          $display("ERROR band %0d: skip %0d, expected %0d", bands_done, item_skip, expected_skip[bands_done]);
          errors++;
        end
        $display("  band %0d done at cycle %0d: %0d records, skip %0d", bands_done, cycle, item_index, item_skip);
        bands_done++;
        item_index = 0;
      end else begin
        if (sweep_count == 0) sweep_first = cycle;
        sweep_last = cycle;
        sweep_count++;
        if (item_index >= expected_items[bands_done].size()) begin
          if (errors < 20) $display("ERROR band %0d: extra record row %0d column %0d", bands_done, item_row, item_column);
          errors++;
        end else if ({item_row, item_column} != 24'(expected_items[bands_done][item_index])) begin
          if (errors < 20) begin
            $display("ERROR band %0d item %0d: row %0d column %0d, expected row %0d column %0d", bands_done, item_index,
                     item_row, item_column, expected_items[bands_done][item_index] >> 14, expected_items[bands_done][item_index] & 16'h3fff);
          end
          errors++;
        end
        item_index++;
      end
    end
  end

  // Start each band when the load side is free
  task automatic run_bands(string name, band_t list[$], longint limit);
    int first = bands.size();
    int started;
    longint start_cycle = cycle;
    $display("Running %s: %0d band(s)", name, list.size());
    foreach (list[i]) begin
      expect_band(first + i, list[i]);
      bands.push_back(list[i]);
    end
    started = first;
    while (bands_done < bands.size()) begin
      @(negedge clock);
      band_start = 1'b0;
      if (started < bands.size() && !load_busy) begin
        band_start = 1'b1;
        band_rows = 11'(bands[started].rows);
        band_width = 15'(bands[started].width);
        started++;
      end
      if (cycle - start_cycle > limit) begin
        $display("ERROR %s: timeout with %0d of %0d bands done", name, bands_done - first, list.size());
        errors++;
        $finish;
      end
    end
    @(negedge clock);
    band_start = 1'b0;
  endtask

  // Reset the memory system in the middle of a band
  task automatic abort_band(string name, band_t band, int cycles);
    int index = bands.size();
    $display("Running %s: reset %0d cycles after the start", name, cycles);
    expect_band(index, band);
    bands.push_back(band);
    @(negedge clock);
    band_start = 1'b1;
    band_rows = 11'(band.rows);
    band_width = 15'(band.width);
    @(negedge clock);
    band_start = 1'b0;
    repeat (cycles) @(negedge clock);
    reset_n = 1'b0;
    feed_jump = index + 1;
    repeat (3) @(negedge clock);
    bands_done = index + 1;
    item_index = 0;
    reset_n = 1'b1;
    @(negedge clock);
  endtask

  // Write a solid word through the BIST pins, read it back and compare against both backgrounds
  task automatic check_bist(bit value, bit port_b);
    bit [11:0] good;
    bit [11:0] bad;
    @(negedge clock);
    bist_enable = 1'b1;
    bist_edge_address = 11'd37;
    bist_data = value;
    bist_edge_write = 1'b1;
    bist_table_a_write = ~port_b;
    bist_table_b_write = port_b;
    @(negedge clock);
    bist_edge_write = 1'b0;
    bist_table_a_write = 1'b0;
    bist_table_b_write = 1'b0;
    bist_edge_read = 1'b1;
    bist_table_a_read = ~port_b;
    bist_table_b_read = port_b;
    @(negedge clock);
    bist_edge_read = 1'b0;
    bist_table_a_read = 1'b0;
    bist_table_b_read = 1'b0;
    @(negedge clock);
    bist_expect = value;
    #1;
    good = {port_b ? bist_table_b_mismatch : bist_table_a_mismatch, bist_link_mismatch, bist_edge_mismatch};
    bist_expect = ~value;
    #1;
    bad = {port_b ? bist_table_b_mismatch : bist_table_a_mismatch, bist_link_mismatch, bist_edge_mismatch};
    if (good != '0 || bad != '1) begin
      $display("ERROR BIST value %0d port %s: mismatch %b with the written value, %b with the other", value, port_b ? "B" : "A", good, bad);
      errors++;
    end
    @(negedge clock);
    bist_enable = 1'b0;
  endtask

  function automatic void clear_counters();
    bucket_count = 0;
    merge_count = 0;
    sweep_count = 0;
  endfunction

  function automatic int rate(longint count, longint first, longint last);
    if (count < 2) return 0;
    return int'((count * 1000) / (last - first + 1));
  endfunction

  initial begin
    band_t list[$];
    int columns[$];
    int dense_rows;
    int dense_width;
    band_start = 1'b0;
    band_rows = '0;
    band_width = '0;
    item_ready = 1'b1;
    expected_errors = 0;
    expected_overflows = 0;
    clear_counters();

    // Release reset between clock edges, since it opens clock gates
    repeat (5) @(negedge clock);
    reset_n = 1'b1;
    repeat (5) @(posedge clock);

    // Random small bands, with stalls on the item stream
    ready_percent = 70;
    list.delete();
    for (int i = 0; i < 6; i++) begin
      list.push_back(random_band($urandom_range(1, 40), $urandom_range(1, 1500), 12));
    end
    run_bands("random", list, 400000);

    // Wide and tall sparse bands, with gaps in the input and long stalls on the item stream
    ready_percent = 20;
    word_percent = 60;
    list.delete();
    list.push_back(random_band($urandom_range(500, 1024), $urandom_range(8000, 16384), 3));
    list.push_back(random_band($urandom_range(1, 8), 16384, 60));
    list.push_back(random_band($urandom_range(100, 300), $urandom_range(1, 64), 8));
    run_bands("random wide", list, 3000000);
    word_percent = 100;

    // Back-to-back records to one bucket and one column
    ready_percent = 100;
    list.delete();
    columns = '{5};
    list.push_back(column_band(1024, 100, columns));
    columns = '{70, 71, 72};
    list.push_back(column_band(300, 200, columns));
    run_bands("same bucket", list, 400000);

    // Empty band, then a band with rows of end marks only at the shortest size
    list.delete();
    columns.delete();
    list.push_back(column_band(20, 500, columns));
    list.push_back(column_band(1, 1, columns));
    run_bands("empty", list, 100000);

    // Band that needs more than the usable blocks, then a normal band
    list.delete();
    columns.delete();
    for (int c = 0; c < 16; c++) columns.push_back(c * 64 + 3);
    list.push_back(column_band(1024, 1100, columns));
    list.push_back(random_band(10, 300, 5));
    run_bands("overflow", list, 400000);

    // Two bands back to back with different geometry
    list.delete();
    list.push_back(random_band(64, 900, 20));
    list.push_back(random_band(17, 5000, 30));
    run_bands("back to back", list, 400000);

    // Exactly full, then one block over, then records spread so the merge must wait for free blocks
    ready_percent = 50;
    list.delete();
    list.push_back(full_band(1008));
    list.push_back(full_band(1009));
    list.push_back(spread_band());
    run_bands("capacity", list, 2000000);
    $display("  merge waited %0d cycles on an empty free list", empty_waits);

    // Core reset during a load and during a sort, then a band on the used memory
    ready_percent = 100;
    columns.delete();
    for (int c = 0; c < 40; c++) columns.push_back(c * 37);
    abort_band("reset in load", column_band(200, 1500, columns), 3000);
    abort_band("reset in sort", column_band(100, 1500, columns), 5000);
    list.delete();
    list.push_back(random_band(30, 2000, 20));
    list.push_back(random_band(30, 700, 20));
    run_bands("after reset", list, 400000);

    // Dense band, one record per column per row
    list.delete();
    if (!$value$plusargs("dense_rows=%d", dense_rows)) dense_rows = 64;
    if (!$value$plusargs("dense_width=%d", dense_width)) dense_width = 224;
    list.push_back(dense_band(dense_rows, dense_width));
    clear_counters();
    measure = 1;
    run_bands("dense", list, 400000);
    $display("  merge stalls: link-up %0d, starved %0d, no block %0d, link port %0d", stall_link_up, stall_starved, stall_pop, stall_link);
    $display("FIGURE bucket_records_per_kcycle %0d", rate(bucket_count, bucket_first, bucket_last));
    $display("FIGURE merge_records_per_kcycle %0d", rate(merge_count, merge_first, merge_last));
    $display("FIGURE sweep_records_per_kcycle %0d", rate(sweep_count, sweep_first, sweep_last));

    // BIST access to every macro
    $display("Running bist");
    check_bist(1'b1, 1'b0);
    check_bist(1'b0, 1'b0);
    check_bist(1'b1, 1'b1);
    check_bist(1'b0, 1'b1);

    if (seen_errors != expected_errors) begin
      $display("ERROR width errors %0d, expected %0d", seen_errors, expected_errors);
      errors++;
    end
    if (seen_overflows != expected_overflows) begin
      $display("ERROR band overflows %0d, expected %0d", seen_overflows, expected_overflows);
      errors++;
    end
    // Open every clock gate with scan_en
    $display("memory: scan_en opens every clock gate");
    @(negedge clock);
    scan_en = 1'b1;
    repeat (8) @(negedge clock);
    scan_en = 1'b0;
    repeat (2) @(negedge clock);
    errors += clock_gate_checks::report("memory");

    if (errors == 0) begin
      $display("PASS memory_system_tb");
    end else begin
      $display("FAIL memory_system_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
