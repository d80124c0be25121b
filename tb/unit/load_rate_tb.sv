// Load rate unit testbench

`timescale 1ns / 1ps

module load_rate_tb;
  import rotator_pkg::*;

  localparam real    CORE_PERIOD = 11.764;
  localparam real    BUS_PERIOD = 10.0;
  localparam real    SEND_DELAY = 2.0;
  localparam int     ROWS = 1024;
  localparam int     WIDTH = 192;
  localparam int     RUN_ROWS = 64;
  localparam int     RECORDS = WIDTH * RUN_ROWS;
  localparam int     WORDS = RECORDS + ROWS;
  localparam int     RATE_LIMIT = 950;
  localparam int     SEED = 20481;
  localparam longint CYCLE_LIMIT = 100000;

  // Pins
  logic        clk_core = 1'b0;
  logic        ib_clk = 1'b0;
  logic        ob_clk_src = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] ib_data = '0;
  logic        ib_valid = 1'b0;
  logic        ib_eor = 1'b0;
  logic        ib_credit;

  // Clocks and resets
  logic        input_bus_clock;
  logic        output_bus_clock;
  logic        spi_clock;
  logic        core_chip_reset_n;
  logic        core_logic_reset_n;
  logic        core_quiet;
  logic        core_input_clear;
  logic        core_output_clear;
  logic        input_bus_reset_n;
  logic        input_port_clear;
  logic        output_bus_reset_n;
  logic        output_port_clear;
  logic        spi_chip_reset_n;
  logic        spi_frame_reset_n;

  // Input entries
  logic        word_valid;
  logic        word_ready;
  logic [15:0] word_data;
  logic        word_record;
  logic        word_eor;

  // Band control and items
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

  // Band, each word {end of row, data}
  int          run_start [WIDTH / 2];
  logic [16:0] band_words [$];
  int          blank_rows = 0;

  // Sender model
  int          sender_credit = INPUT_FIFO_DEPTH;
  int          words_sent = 0;
  bit          sending = 1'b0;
  logic        credit_first = 1'b0;
  logic        credit_second = 1'b0;
  logic        credit_seen = 1'b0;
  longint      credit_cycles [$];

  // Measurement
  longint      core_cycle = 0;
  longint      first_record_cycle = -1;
  longint      load_end_cycle = -1;
  bit          load_seen = 1'b0;
  int          records_taken = 0;
  int          rows_taken = 0;
  int          bare_rows = 0;
  int          records_built = 0;
  int          items = 0;
  bit          band_ended = 1'b0;
  int          errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s", message);
    end
  endfunction

  // Run the core clock at 85 MHz
  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  always #(BUS_PERIOD / 2) ib_clk = !ib_clk;
  always #(BUS_PERIOD / 2) ob_clk_src = !ob_clk_src;

  clock_reset u_clock_reset (
    .core_clock(clk_core),
    .input_bus_clock_pad(ib_clk),
    .output_bus_clock_pad(ob_clk_src),
    .spi_clock_pad(1'b0),
    .chip_reset_n(rst_n),
    .spi_select_n(1'b1),
    .test_mode(1'b0),
    .core_reset(1'b0),
    .input_reset(1'b0),
    .output_reset(1'b0),
    .input_bus_clock(input_bus_clock),
    .output_bus_clock(output_bus_clock),
    .spi_clock(spi_clock),
    .core_chip_reset_n(core_chip_reset_n),
    .core_logic_reset_n(core_logic_reset_n),
    .core_quiet(core_quiet),
    .core_input_clear(core_input_clear),
    .core_output_clear(core_output_clear),
    .input_bus_reset_n(input_bus_reset_n),
    .input_port_clear(input_port_clear),
    .output_bus_reset_n(output_bus_reset_n),
    .output_port_clear(output_port_clear),
    .spi_chip_reset_n(spi_chip_reset_n),
    .spi_frame_reset_n(spi_frame_reset_n)
  );

  input_port u_input_port (
    .scan_en(scan_en),
    .bus_clock(input_bus_clock),
    .bus_reset_n(input_bus_reset_n),
    .bus_clear(input_port_clear),
    .bus_data(ib_data),
    .bus_valid(ib_valid),
    .bus_end_of_row(ib_eor),
    .bus_credit(ib_credit),
    .core_clock(clk_core),
    .core_reset_n(core_chip_reset_n),
    .core_clear(core_input_clear),
    .word_valid(word_valid),
    .word_ready(word_ready && !core_quiet),
    .word_data(word_data),
    .word_record(word_record),
    .word_eor(word_eor)
  );

  memory_system u_memory (
    .clock(clk_core),
    .reset_n(core_logic_reset_n),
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

  // Synchronize ib_credit in two flops, as the sender would
  always @(posedge ib_clk) begin
    credit_first <= ib_credit;
    credit_second <= credit_first;
    credit_seen <= credit_second;
  end

  // Send at full rate within credit
  // Each word is driven 2 ns after the rising edge of ib_clk, inside the
  // bus's window of 1.0 to 4.5 ns.
  always begin
    bit send;
    @(posedge ib_clk);
    if (credit_second != credit_seen) begin
      sender_credit += CREDIT_WORDS;
      if (sender_credit > INPUT_FIFO_DEPTH) begin
        fail($sformatf("sender holds %0d words of credit, more than %0d", sender_credit, INPUT_FIFO_DEPTH));
      end
    end
    send = sending && words_sent < WORDS && sender_credit > 0;
    if (send) begin
      sender_credit--;
    end
    #(SEND_DELAY);
    ib_valid = send;
    ib_eor = send && band_words[words_sent][16];
    ib_data = send ? band_words[words_sent][15:0] : '0;
    if (send) begin
      words_sent++;
    end
  end

  // Note the core cycle of each credit return
  always @(ib_credit) begin
    if (sending) begin
      credit_cycles.push_back(core_cycle);
    end
  end

  // Count entries, records and items in the core clock
  always @(posedge clk_core) begin
    core_cycle++;
    if (word_valid && word_ready) begin
      if (word_record) begin
        if (records_taken == 0) begin
          first_record_cycle = core_cycle;
        end
        records_taken++;
      end
      if (word_eor) begin
        rows_taken++;
        if (!word_record) begin
          bare_rows++;
        end
        if (rows_taken % 128 == 0) begin
          $display("  row %0d taken at core cycle %0d, %0d records", rows_taken, core_cycle, records_taken);
        end
      end
    end
    if (u_memory.record_valid) begin
      records_built++;
    end
    if (load_busy) begin
      load_seen = 1'b1;
    end else if (load_seen && load_end_cycle < 0) begin
      load_end_cycle = core_cycle;
    end
    if (core_logic_reset_n && width_error) begin
      fail($sformatf("width error at core cycle %0d", core_cycle));
    end
    if (core_logic_reset_n && band_overflow) begin
      fail($sformatf("band overflow at core cycle %0d", core_cycle));
    end
    if (core_logic_reset_n && item_valid && item_ready) begin
      check_item();
    end
  end

  // Check each item against the band's runs, in column order
  function automatic void check_item();
    int column = items / RUN_ROWS;
    int row;
    if (item_end) begin
      if (items != RECORDS) begin
        fail($sformatf("band end after %0d of %0d records", items, RECORDS));
      end
      band_ended = 1'b1;
    end else if (items >= RECORDS) begin
      fail($sformatf("extra record row %0d column %0d", item_row, item_column));
    end else begin
      row = run_start[column / 2] + items % RUN_ROWS;
      if (item_row != 10'(row) || item_column != 14'(column)) begin
        fail($sformatf("item %0d: row %0d column %0d, expected row %0d column %0d", items, item_row, item_column,
                       row, column));
      end
      items++;
    end
  endfunction

  // Stop a run that hangs
  always @(posedge clk_core) begin
    if (core_cycle > CYCLE_LIMIT) begin
      fail($sformatf("no band end within %0d core cycles: %0d words sent, %0d records taken, %0d items", CYCLE_LIMIT,
                     words_sent, records_taken, items));
      $finish;
    end
  end

  function automatic int per_kcycle(real records, longint cycles);
    return int'($floor(1000.0 * records / real'(cycles)));
  endfunction

  initial begin
    int     rate;
    int     credit_rate;
    int     toggles;
    real    credit_records;
    longint credit_span;

    // Place the run of rows of each column pair
    // The seed is given to $urandom, because Verilator's $urandom_range
    // ignores srandom on the process.
    void'($urandom(SEED));
    foreach (run_start[p]) begin
      run_start[p] = $urandom_range(0, ROWS - RUN_ROWS);
    end

    // Write the rows, boundaries in column order and then the end of row
    for (int r = 0; r < ROWS; r++) begin
      int count;
      count = 0;
      for (int c = 0; c < WIDTH; c++) begin
        if (r >= run_start[c / 2] && r < run_start[c / 2] + RUN_ROWS) begin
          band_words.push_back({1'b0, 16'(c)});
          count++;
        end
      end
      band_words.push_back(17'h10000);
      if (count == 0) begin
        blank_rows++;
      end
    end
    $display("load rate: band of %0d rows and %0d columns, %0d records in %0d words, %0d blank rows, seed %0d", ROWS,
             WIDTH, RECORDS, band_words.size(), blank_rows, SEED);
    $display("load rate: clk_core at %0.3f ns, ib_clk and ob_clk_src at %0.3f ns", CORE_PERIOD, BUS_PERIOD);
    if (band_words.size() != WORDS) begin
      fail($sformatf("band has %0d words, expected %0d", band_words.size(), WORDS));
    end

    // Reset the chip, then start the band and send it
    #100.0;
    rst_n = 1'b1;
    repeat (10) @(negedge clk_core);
    band_start = 1'b1;
    band_rows = 11'(ROWS);
    band_width = 15'(WIDTH);
    @(negedge clk_core);
    band_start = 1'b0;
    $display("load rate: band started at core cycle %0d, sending", core_cycle);
    sending = 1'b1;

    // Wait for the load, every credit and the band's end
    wait (load_end_cycle >= 0);
    $display("load rate: load ended at core cycle %0d", load_end_cycle);
    repeat (40) @(negedge ib_clk);
    sending = 1'b0;
    wait (band_ended);
    $display("load rate: band sorted by core cycle %0d, %0d records in column order", core_cycle, items);

    // Check the counts of the load
    if (words_sent != WORDS) begin
      fail($sformatf("%0d of %0d words sent", words_sent, WORDS));
    end
    if (records_taken != RECORDS || rows_taken != ROWS) begin
      fail($sformatf("record builder took %0d records and %0d rows, expected %0d and %0d", records_taken, rows_taken,
                     RECORDS, ROWS));
    end
    if (records_built != RECORDS) begin
      fail($sformatf("record builder made %0d records, expected %0d", records_built, RECORDS));
    end
    if (bare_rows != blank_rows) begin
      fail($sformatf("%0d bare end-of-row entries, expected %0d for the blank rows", bare_rows, blank_rows));
    end
    toggles = credit_cycles.size();
    if (toggles != WORDS / CREDIT_WORDS || sender_credit != INPUT_FIFO_DEPTH) begin
      fail($sformatf("%0d credit returns and %0d words of credit at the end, expected %0d and %0d", toggles,
                     sender_credit, WORDS / CREDIT_WORDS, INPUT_FIFO_DEPTH));
    end
    $display("load rate: record builder took %0d records in %0d rows, %0d of them bare end-of-row entries",
             records_taken, rows_taken, bare_rows);

    // Open every clock gate with scan_en
    $display("load rate: scan_en opens every clock gate");
    @(negedge clk_core);
    scan_en = 1'b1;
    repeat (8) @(negedge clk_core);
    scan_en = 1'b0;
    repeat (2) @(negedge clk_core);
    errors += clock_gate_checks::report("load rate");

    // Show the rate over the credit returns, as the top-level testbench bounds the bucket pass
    if (toggles >= 2) begin
      credit_span = credit_cycles[toggles - 1] - credit_cycles[0];
      credit_records = real'(CREDIT_WORDS * (toggles - 1)) * real'(RECORDS) / real'(WORDS);
      credit_rate = per_kcycle(credit_records, credit_span);
      $display("load rate: %0.1f records in %0d core cycles from the first to the last ib_credit return, %0d per 1000 (not judged)",
               credit_records, credit_span, credit_rate);
    end

    // Judge the rate from the first record taken to the fall of load_busy
    rate = per_kcycle(real'(records_built), load_end_cycle - first_record_cycle);
    $display("load rate: %0d records in %0d core cycles from the first record taken to the fall of load_busy, %0d per 1000 (judged)",
             records_built, load_end_cycle - first_record_cycle, rate);
    if (rate < RATE_LIMIT) begin
      $display("ERROR load rate %0d records per 1000 core cycles, below %0d", rate, RATE_LIMIT);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS load rate %0d records per 1000 core cycles", rate);
    end else begin
      $display("FAIL load_rate_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
