// Register port unit testbench

`timescale 1ns / 1ps

module register_port_tb;
  import rotator_pkg::*;

  localparam real SPI_HALF_PERIOD = 25.0;
  localparam real SELECT_HIGH_TIME = 100.0;
  localparam real SELECT_RISE_DEFAULT = 2 * SPI_HALF_PERIOD;
  localparam real BUS_HALF_PERIOD = 5.0;

  // Pins and clocks
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        ib_clk = 1'b0;
  logic        ob_clk_src = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        irq;

  // Clock and reset outputs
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
  logic        core_reset;
  logic        input_reset;
  logic        output_reset;

  // Register access
  logic [6:0]  read_address;
  logic [15:0] read_data;
  logic        frame_epoch;
  logic        epoch_seen;
  logic        epoch_seen_late;
  logic        write_request;
  logic [6:0]  write_address;
  logic [15:0] write_data;

  // Core side, driven by the bench
  logic        band_start;
  logic [10:0] band_rows;
  logic [14:0] band_width;
  logic        load_busy = 1'b0;
  logic        sort_busy = 1'b0;
  logic        line_busy = 1'b0;
  logic        band_overflow = 1'b0;
  logic        width_error = 1'b0;
  logic        list_overflow = 1'b0;
  logic        band_end = 1'b0;
  logic        band_done = 1'b0;
  logic        bist_start;
  logic        bist_busy = 1'b0;
  logic        bist_done = 1'b0;
  logic [11:0] bist_pass = '0;
  logic [11:0] bist_fail = '0;

  int     errors = 0;
  int     checks = 0;
  int     band_starts = 0;
  int     bist_starts = 0;
  longint core_cycle = 0;
  logic [10:0] started_rows;
  logic [14:0] started_width;
  realtime last_data_edge_time;
  real    core_period;

  // Frame handed to the SPI master
  logic [7:0]  frame_command;
  logic [15:0] frame_data;
  int          frame_edges;
  real         frame_select_rise;
  logic [15:0] frame_value;
  bit          frame_pending = 1'b0;

  // Writes seen by the core, as address and data, and when they landed
  logic [22:0] landed_writes[$];
  realtime     landed_times[$];

  // Core reset sequence seen at core clock edges
  int     quiet_samples = 0;
  logic   quiet_previous;
  logic   quiet_before_previous;
  logic   reset_previous;
  longint quiet_edges_checked = 0;
  int     quiet_errors = 0;
  int     core_resets_seen = 0;
  int     core_releases_seen = 0;
  bit     core_side_moving = 1'b0;
  bit     core_side_moving_previous = 1'b0;

  // Run the core clock at the period that the runner gives
  initial begin
    if (!$value$plusargs("core_period_ns=%f", core_period) || core_period <= 0.0) begin
      $display("ERROR no core period given by +core_period_ns");
      $finish;
    end else begin
      $display("registers: clk_core at %0.3f ns", core_period);
      forever #(core_period / 2) clk_core = !clk_core;
    end
  end

  // Run both bus clocks, so that the port clears pass their synchronizers
  initial begin
    forever #(BUS_HALF_PERIOD) ib_clk = !ib_clk;
  end

  initial begin
    #(BUS_HALF_PERIOD / 3);
    forever #(BUS_HALF_PERIOD) ob_clk_src = !ob_clk_src;
  end

  clock_reset u_clock_reset (
    .core_clock(clk_core),
    .input_bus_clock_pad(ib_clk),
    .output_bus_clock_pad(ob_clk_src),
    .spi_clock_pad(spi_sclk),
    .chip_reset_n(rst_n),
    .spi_select_n(spi_cs_n),
    .test_mode(test_mode),
    .core_reset(core_reset),
    .input_reset(input_reset),
    .output_reset(output_reset),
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

  spi_slave u_spi_slave (
    .clock(spi_clock),
    .chip_reset_n(spi_chip_reset_n),
    .frame_reset_n(spi_frame_reset_n),
    .select_n(spi_cs_n),
    .frame_epoch(frame_epoch),
    .epoch_seen(epoch_seen),
    .mosi(spi_mosi),
    .miso(spi_miso),
    .read_address(read_address),
    .read_data(read_data),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data)
  );

  // Hand the slave's epoch copy to the core late
  // The copy and spi_cs_n reach the core by separate synchronizers, either of
  // which may take a cycle longer. A delay of 1.5 core cycles on the copy
  // stands for the worst order, which a simulation without delays never shows.
  always @(epoch_seen) begin
    epoch_seen_late <= #(1.5 * core_period) epoch_seen;
  end

  register_bank u_register_bank (
    .clock(clk_core),
    .reset_n(core_chip_reset_n),
    .scan_en(scan_en),
    .spi_select_n(spi_cs_n),
    .frame_epoch(frame_epoch),
    .epoch_seen(epoch_seen_late),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .read_address(read_address),
    .read_data(read_data),
    .core_reset(core_reset),
    .input_reset(input_reset),
    .output_reset(output_reset),
    .band_start(band_start),
    .band_rows(band_rows),
    .band_width(band_width),
    .load_busy(load_busy),
    .sort_busy(sort_busy),
    .line_busy(line_busy),
    .band_overflow(band_overflow),
    .width_error(width_error),
    .list_overflow(list_overflow),
    .band_end(band_end),
    .band_done(band_done),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail),
    .irq(irq)
  );

  // Count core cycles and start pulses
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (band_start) begin
      band_starts++;
      started_rows = band_rows;
      started_width = band_width;
    end
    if (bist_start) bist_starts++;
  end

  // Move the busy and flag inputs at random while asked to
  // They change between core edges, as the core's flops change them, and
  // return to 0 when the bench stops.
  always @(negedge clk_core) begin
    if (core_side_moving) begin
      {load_busy, sort_busy, line_busy, bist_busy} = 4'($urandom);
      {band_overflow, width_error, list_overflow, band_end, band_done, bist_done} = 6'($urandom & $urandom);
    end else if (core_side_moving_previous) begin
      {load_busy, sort_busy, line_busy, bist_busy} = '0;
      {band_overflow, width_error, list_overflow, band_end, band_done, bist_done} = '0;
    end
    core_side_moving_previous = core_side_moving;
  end

  // Log each write as the core takes it
  // The strobe is sampled half a cycle before the edge that writes the
  // register, which is the landing time.
  always @(negedge clk_core) begin
    if (core_chip_reset_n && u_register_bank.write_strobe) begin
      landed_writes.push_back({u_register_bank.write_address, u_register_bank.write_data});
      landed_times.push_back($realtime + core_period / 2);
    end
  end

  // Print one core reset failure, and only the first few of them
  function automatic void quiet_fail(string message);
    quiet_errors++;
    errors++;
    if (quiet_errors <= 10) begin
      $display("ERROR %t %s", $realtime, message);
    end
  endfunction

  // Check core_quiet against the core logic reset at every core edge
  // core_quiet rises one edge before core_logic_reset_n falls and falls one
  // edge before it rises, so it is high while the reset is held, except in the
  // cycle before the release. Both are sampled after each rising edge, and the
  // history restarts whenever rst_n or test mode sets them otherwise.
  always @(negedge clk_core) begin
    if (!core_chip_reset_n || test_mode) begin
      quiet_samples = 0;
    end else begin
      if (quiet_samples >= 2) begin
        quiet_edges_checked++;
        if (reset_previous && !core_logic_reset_n) begin
          core_resets_seen++;
        end
        if (!reset_previous && core_logic_reset_n) begin
          core_releases_seen++;
        end
        if (reset_previous && !core_logic_reset_n && !(quiet_previous && !quiet_before_previous)) begin
          quiet_fail("core_logic_reset_n fell without core_quiet rising one edge before");
        end
        if (quiet_previous && !quiet_before_previous && !(reset_previous && !core_logic_reset_n)) begin
          quiet_fail("core_quiet rose without core_logic_reset_n falling one edge later");
        end
        if (!reset_previous && core_logic_reset_n && !(!quiet_previous && quiet_before_previous)) begin
          quiet_fail("core_logic_reset_n rose without core_quiet falling one edge before");
        end
        if (!quiet_previous && quiet_before_previous && !(!reset_previous && core_logic_reset_n)) begin
          quiet_fail("core_quiet fell without core_logic_reset_n rising one edge later");
        end
        if (!reset_previous && !core_logic_reset_n && !quiet_previous) begin
          quiet_fail("core_quiet low while core_logic_reset_n stayed low");
        end
      end
      quiet_before_previous = quiet_previous;
      quiet_previous = core_quiet;
      reset_previous = core_logic_reset_n;
      quiet_samples++;
    end
  end

  // Compare a value and count the check
  task automatic expect_equal(input string what, input longint seen, input longint wanted);
    checks++;
    if (seen !== wanted) begin
      $display("ERROR %t %s: got %0h, expected %0h", $realtime, what, seen, wanted);
      errors++;
    end
  endtask

  // Run each SPI frame in one process
  // Tasks are inlined at every call, and with the frame loop inlined at each
  // call the main sequence grows so long that the compiled model splits it
  // into functions that lose the state of its forks, and fails to build. The
  // loop therefore lives here once, and spi_frame only hands it a frame.
  // spi_miso is sampled at every rising edge and checked to be stable from
  // each falling edge to the next rising edge.
  // spi_cs_n rises frame_select_rise ns after the last rising edge and stays
  // high for SELECT_HIGH_TIME.
  always begin : spi_master
    logic [24:0] frame_bits;
    logic [25:0] samples;
    logic        falling_value;
    realtime     select_rise_time;
    wait (frame_pending);
    frame_bits = {frame_command, frame_data, 1'b0};
    samples = '0;
    spi_cs_n = 1'b0;
    for (int edge_index = 1; edge_index <= frame_edges; edge_index++) begin
      spi_mosi = edge_index <= 25 ? frame_bits[25 - edge_index] : 1'b0;
      #(SPI_HALF_PERIOD - 1.0);
      if (edge_index > 1 && spi_miso !== falling_value) begin
        $display("ERROR %t spi_miso changed while spi_sclk was low before edge %0d", $realtime, edge_index);
        errors++;
      end
      #1.0;
      samples[edge_index] = spi_miso;
      spi_sclk = 1'b1;
      if (edge_index == 24) last_data_edge_time = $realtime;

      // Raise spi_cs_n while spi_sclk is high after the last edge
      // A rise of 0 waits #0, so that spi_cs_n changes in the same time step
      // but after the slave has taken the edge through the clock multiplexer
      // cell, as the 0 ns minimum of the interface allows. A nonblocking
      // assignment is committed before that edge in Verilator, which then
      // drops the write as if spi_cs_n had risen before the edge.
      if (edge_index == frame_edges && frame_select_rise < SPI_HALF_PERIOD) begin
        #(frame_select_rise);
        spi_cs_n = 1'b1;
        select_rise_time = $realtime;
        #(SPI_HALF_PERIOD - frame_select_rise);
      end else begin
        #(SPI_HALF_PERIOD);
      end
      spi_sclk = 1'b0;
      falling_value = spi_miso;
    end

    // Raise spi_cs_n after the falling edge
    if (frame_select_rise >= SPI_HALF_PERIOD) begin
      #(frame_select_rise - SPI_HALF_PERIOD);
      spi_cs_n = 1'b1;
      select_rise_time = $realtime;
    end
    #1;
    checks++;
    if (spi_miso !== 1'b0) begin
      $display("ERROR %t spi_miso not low after the frame", $realtime);
      errors++;
    end
    #(select_rise_time + SELECT_HIGH_TIME - $realtime);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      frame_value[15 - bit_index] = samples[10 + bit_index];
    end
    checks++;
    if (samples[9:1] !== '0 || (frame_edges >= 26 && samples[frame_edges] !== 1'b0)) begin
      $display("ERROR %t spi_miso not low outside the read data bits: %b", $realtime, samples);
      errors++;
    end
    frame_pending = 1'b0;
  end

  // Run one SPI frame of the given number of rising edges
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] data, input int edges,
                           input real select_rise, output logic [15:0] value);
    frame_command = command;
    frame_data = data;
    frame_edges = edges;
    frame_select_rise = select_rise;
    frame_pending = 1'b1;
    wait (!frame_pending);
    value = frame_value;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_frame({1'b0, address}, data, 24, SELECT_RISE_DEFAULT, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    spi_frame({1'b1, address}, 16'h0000, 25, SELECT_RISE_DEFAULT, value);
  endtask

  // Run one frame in which spi_sclk does not rise
  task automatic spi_empty_frame(input real low_time);
    logic [15:0] unused;
    spi_frame(8'h00, 16'h0000, 0, SPI_HALF_PERIOD + low_time, unused);
  endtask

  // List the writes that landed from the given entry of the log
  function automatic string landed_list(input int first);
    string list;
    list = "";
    for (int i = first; i < landed_writes.size(); i++) begin
      list = {list, $sformatf(" %02h %04h", landed_writes[i][22:16], landed_writes[i][15:0])};
    end
    return list.len() == 0 ? " none" : list;
  endfunction

  // Send one write frame and check that it lands once, whole and in time
  task automatic check_write_landing(input logic [6:0] address, input logic [15:0] data, input real select_rise);
    logic [15:0] unused;
    int          landed_before;
    string       frame_name;
    landed_before = landed_writes.size();
    frame_name = $sformatf("write of %04h to %02h with spi_cs_n rising %0.1f ns after edge 24", data, address,
                           select_rise);
    spi_frame({1'b0, address}, data, 24, select_rise, unused);
    checks++;
    if (landed_writes.size() != landed_before + 1 || landed_writes[landed_before] !== {address, data}) begin
      $display("ERROR %t %s: landed%s", $realtime, frame_name, landed_list(landed_before));
      errors++;
    end else if (landed_times[landed_before] - last_data_edge_time > 6 * core_period) begin
      $display("ERROR %t %s: landed %0.1f ns after edge 24", $realtime, frame_name,
               landed_times[landed_before] - last_data_edge_time);
      errors++;
    end
  endtask

  task automatic check_read(input logic [6:0] address, input logic [15:0] wanted);
    logic [15:0] value;
    spi_read(address, value);
    expect_equal($sformatf("read of register %02h", address), value, wanted);
  endtask

  // Pulse a core event for one cycle
  task automatic pulse(ref logic signal_to_pulse);
    @(negedge clk_core);
    signal_to_pulse = 1'b1;
    @(negedge clk_core);
    signal_to_pulse = 1'b0;
  endtask

  // Change the BIST busy flag between core clock edges, as the controller's flop does
  // The flag opens a clock gate, whose latch takes it up to the rising edge.
  task automatic set_bist_busy(input logic value);
    @(negedge clk_core);
    bist_busy = value;
  endtask

  task automatic chip_reset();
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
  endtask

  initial begin
    logic [15:0] value;
    int          starts_before;
    int          bands_started;
    longint      strobe_cycle;
    realtime     landing_time;
    real         select_rises[3];
    int          abort_edges[3];
    int          resets_before;
    int          releases_before;

    select_rises = '{0.0, 0.1, 1.0};
    abort_edges = '{23, 8, 1};

    // First access after reset
    $display("registers: first access after rst_n");
    #50;
    chip_reset();
    check_read(7'h00, 16'h5254);

    // Reset values
    $display("registers: reset values");
    check_read(7'h01, 16'h0000);
    check_read(7'h02, 16'd1024);
    check_read(7'h03, 16'd16384);
    check_read(7'h04, 16'h0000);
    check_read(7'h05, 16'h0000);
    check_read(7'h06, 16'h0000);
    check_read(7'h07, 16'h0003);
    check_read(7'h08, 16'h0000);
    check_read(7'h09, 16'h0000);
    check_read(7'h0A, 16'(ACTIVE_DEPTH));
    check_read(7'h0B, 16'h0000);
    check_read(7'h7F, 16'h0000);

    // Writable registers
    $display("registers: write and read back");
    spi_write(7'h02, 16'hFFFF);
    check_read(7'h02, 16'h07FF);
    spi_write(7'h02, 16'h0155);
    check_read(7'h02, 16'h0155);
    spi_write(7'h03, 16'hFFFF);
    check_read(7'h03, 16'h7FFF);
    spi_write(7'h03, 16'h2AAA);
    check_read(7'h03, 16'h2AAA);
    spi_write(7'h07, 16'hFFFF);
    check_read(7'h07, 16'h003F);
    spi_write(7'h07, 16'h0015);
    check_read(7'h07, 16'h0015);
    for (int bits = 0; bits < 8; bits++) begin
      spi_write(7'h01, 16'(bits) | 16'hFFF8);
      check_read(7'h01, 16'(bits));
      expect_equal("core logic reset", core_logic_reset_n, !bits[0]);
      expect_equal("core quiet", core_quiet, bits[0]);
      expect_equal("core input clear", core_input_clear, bits[1]);
      expect_equal("input port clear", input_port_clear, bits[1]);
      expect_equal("core output clear", core_output_clear, bits[2]);
      expect_equal("output port clear", output_port_clear, bits[2]);
      expect_equal("core chip reset", core_chip_reset_n, 1'b1);
    end
    spi_write(7'h01, 16'h0000);

    // Read-only registers ignore writes
    $display("registers: writes to read-only addresses");
    spi_write(7'h00, 16'h1234);
    spi_write(7'h05, 16'hFFFF);
    spi_write(7'h08, 16'hFFFF);
    spi_write(7'h09, 16'hFFFF);
    spi_write(7'h0A, 16'hFFFF);
    spi_write(7'h0B, 16'hFFFF);
    spi_write(7'h04, 16'h0000);
    check_read(7'h00, 16'h5254);
    check_read(7'h05, 16'h0000);
    check_read(7'h08, 16'h0000);
    check_read(7'h09, 16'h0000);
    check_read(7'h0A, 16'(ACTIVE_DEPTH));
    check_read(7'h0B, 16'h0000);
    check_read(7'h04, 16'h0000);
    check_read(7'h02, 16'h0155);

    // Short frames write nothing and long frames write once
    $display("registers: frame lengths");
    spi_frame(8'h02, 16'h0077, 23, SELECT_RISE_DEFAULT, value);
    check_read(7'h02, 16'h0155);
    spi_frame(8'h02, 16'h0077, 30, SELECT_RISE_DEFAULT, value);
    check_read(7'h02, 16'h0077);

    // Write landing time
    $display("registers: write lands within 6 core cycles of edge 24");
    fork
      spi_write(7'h02, 16'h0100);
      begin
        wait (band_rows == 11'h100);
        landing_time = $realtime;
      end
    join
    $display("registers: write landed %0.1f ns after edge 24", landing_time - last_data_edge_time);
    checks++;
    if (landing_time - last_data_edge_time > 6 * core_period) begin
      $display("ERROR write landed late");
      errors++;
    end

    // Writes whose spi_cs_n rises together with edge 24 or just after it
    // Each burst runs back to back with the minimum spi_cs_n high time, and
    // starts at one of eight phases of clk_core. The unused addresses 0x55 and
    // 0x2A carry the address bits that ROWS and WIDTH leave at 0.
    $display("registers: writes with spi_cs_n rising at edge 24");
    foreach (select_rises[rise_index]) begin
      int landed_before;
      landed_before = landed_writes.size();
      for (int phase = 0; phase < 8; phase++) begin
        logic [15:0] burst_data[4];
        burst_data = '{16'hFFFF, 16'h8001, 16'h5AA5 ^ 16'(phase * 257 + rise_index), 16'hA55A ^ 16'(phase * 4097)};
        @(posedge clk_core);
        #(phase * core_period / 8);
        check_write_landing(7'h02, burst_data[0], select_rises[rise_index]);
        check_write_landing(7'h55, burst_data[1], select_rises[rise_index]);
        check_write_landing(7'h03, burst_data[2], select_rises[rise_index]);
        check_write_landing(7'h2A, burst_data[3], select_rises[rise_index]);
        check_write_landing(7'h02, burst_data[3], select_rises[rise_index]);
        check_read(7'h02, burst_data[3] & 16'h07FF);
        check_read(7'h03, burst_data[2] & 16'h7FFF);
      end
      expect_equal($sformatf("writes landed with spi_cs_n rising %0.1f ns after edge 24", select_rises[rise_index]),
                   landed_writes.size(), landed_before + 40);
      $display("registers: %0d writes landed whole with spi_cs_n rising %0.1f ns after edge 24",
               landed_writes.size() - landed_before, select_rises[rise_index]);
    end

    // Aborted frames write nothing, and the next frames work
    // Each frame is cut after its 23rd, 8th or first edge, with spi_cs_n rising
    // together with that edge or after it. Only the next full write may land.
    $display("registers: aborted write frames");
    foreach (abort_edges[abort_index]) begin
      foreach (select_rises[rise_index]) begin
        int          landed_before;
        logic [15:0] next_data;
        next_data = 16'(abort_edges[abort_index] * 64 + rise_index + 1);
        landed_before = landed_writes.size();
        spi_frame(8'h02, 16'h03FF, abort_edges[abort_index], select_rises[rise_index], value);
        spi_write(7'h02, next_data);
        check_read(7'h02, next_data);
        checks++;
        if (landed_writes.size() != landed_before + 1 || landed_writes[landed_before] !== {7'h02, next_data}) begin
          $display("ERROR %t frame aborted after %0d edges with spi_cs_n rising %0.1f ns after: landed%s, expected 02 %04h",
                   $realtime, abort_edges[abort_index], select_rises[rise_index], landed_list(landed_before), next_data);
          errors++;
        end
      end
    end
    $display("registers: %0d aborted frames checked", $size(abort_edges) * $size(select_rises));

    // Frames without edges write nothing, and the next frames work
    // A frame whose spi_cs_n stays low for 200 ns with spi_sclk idle comes
    // before a write and before each of two reads, once, twice and three times.
    $display("registers: frames without spi_sclk edges");
    for (int empty_frames = 1; empty_frames <= 3; empty_frames++) begin
      logic [15:0] rows_data;
      logic [15:0] width_data;
      rows_data = 16'h02D8 + 16'(empty_frames);
      width_data = 16'h0913 + 16'(empty_frames);
      spi_write(7'h02, rows_data);
      repeat (empty_frames) spi_empty_frame(200.0);
      check_write_landing(7'h03, width_data, SELECT_RISE_DEFAULT);
      repeat (empty_frames) spi_empty_frame(200.0);
      check_read(7'h03, width_data);
      repeat (empty_frames) spi_empty_frame(200.0);
      check_read(7'h02, rows_data);
      $display("registers: %0d frames without edges before each frame checked", empty_frames);
    end

    // Status snapshot
    $display("registers: status snapshot at spi_cs_n fall");
    load_busy = 1'b1;
    line_busy = 1'b1;
    fork
      spi_read(7'h05, value);
      begin
        wait (!spi_cs_n);
        repeat (5) @(posedge clk_core);
        load_busy = 1'b0;
        line_busy = 1'b0;
        sort_busy = 1'b1;
        set_bist_busy(1'b1);
      end
    join
    expect_equal("status snapshot", value, 16'h0005);
    check_read(7'h05, 16'h000A);
    sort_busy = 1'b0;
    set_bist_busy(1'b0);
    check_read(7'h05, 16'h0000);

    // Flags, W1C and interrupt
    $display("registers: flags, W1C and irq");
    spi_write(7'h07, 16'h0000);
    pulse(band_overflow);
    pulse(list_overflow);
    pulse(width_error);
    pulse(bist_done);
    pulse(band_done);
    check_read(7'h06, 16'h0037);
    #50;
    expect_equal("irq with no enable", irq, 1'b0);
    spi_write(7'h07, 16'h0010);
    #50;
    expect_equal("irq with BIST_DONE enabled", irq, 1'b1);
    spi_write(7'h06, 16'h0010);
    #50;
    expect_equal("irq after clearing BIST_DONE", irq, 1'b0);
    check_read(7'h06, 16'h0027);
    fork
      spi_write(7'h06, 16'h0003);
      begin
        wait (u_register_bank.write_strobe);
        @(negedge clk_core);
        band_overflow = 1'b1;
        @(negedge clk_core);
        band_overflow = 1'b0;
      end
    join
    check_read(7'h06, 16'h0025);
    fork
      spi_write(7'h06, 16'h0001);
      begin
        wait (u_register_bank.write_strobe);
        band_overflow = 1'b1;
        @(posedge clk_core);
        #1;
        band_overflow = 1'b0;
      end
    join
    check_read(7'h06, 16'h0025);
    spi_write(7'h06, 16'h003F);
    check_read(7'h06, 16'h0000);
    spi_write(7'h07, 16'h0003);

    // START acceptance
    $display("registers: START rules");
    spi_write(7'h02, 16'd1024);
    spi_write(7'h03, 16'd16384);
    starts_before = band_starts;
    spi_write(7'h04, 16'h0001);
    expect_equal("band starts", band_starts, starts_before + 1);
    expect_equal("band rows", started_rows, 11'd1024);
    expect_equal("band width", started_width, 15'd16384);
    check_read(7'h06, 16'h0000);
    spi_write(7'h02, 16'd1);
    spi_write(7'h03, 16'd1);
    spi_write(7'h04, 16'h0001);
    expect_equal("band starts", band_starts, starts_before + 2);
    expect_equal("band rows", started_rows, 11'd1);
    expect_equal("band width", started_width, 15'd1);
    load_busy = 1'b1;
    spi_write(7'h04, 16'h0001);
    load_busy = 1'b0;
    expect_equal("band starts while loading", band_starts, starts_before + 2);
    check_read(7'h06, 16'h0008);
    spi_write(7'h06, 16'h0008);
    spi_write(7'h02, 16'd0);
    spi_write(7'h04, 16'h0001);
    spi_write(7'h02, 16'd1025);
    spi_write(7'h04, 16'h0001);
    spi_write(7'h02, 16'd2);
    spi_write(7'h03, 16'd0);
    spi_write(7'h04, 16'h0001);
    spi_write(7'h03, 16'd16385);
    spi_write(7'h04, 16'h0001);
    expect_equal("band starts with illegal geometry", band_starts, starts_before + 2);
    check_read(7'h06, 16'h0008);
    spi_write(7'h06, 16'h0008);
    spi_write(7'h03, 16'd3);
    set_bist_busy(1'b1);
    spi_write(7'h04, 16'h0001);
    set_bist_busy(1'b0);
    expect_equal("band starts during BIST", band_starts, starts_before + 2);
    check_read(7'h06, 16'h0008);
    spi_write(7'h06, 16'h0008);
    spi_write(7'h01, 16'h0001);
    spi_write(7'h04, 16'h0001);
    spi_write(7'h01, 16'h0000);
    expect_equal("band starts during core reset", band_starts, starts_before + 2);
    check_read(7'h06, 16'h0008);
    spi_write(7'h06, 16'h0008);
    sort_busy = 1'b1;
    line_busy = 1'b1;
    spi_write(7'h04, 16'h0001);
    sort_busy = 1'b0;
    line_busy = 1'b0;
    expect_equal("band starts while sorting", band_starts, starts_before + 3);
    expect_equal("band rows", started_rows, 11'd2);
    expect_equal("band width", started_width, 15'd3);
    check_read(7'h06, 16'h0000);

    // BIST_START acceptance and result registers
    $display("registers: BIST_START rules and results");

    // Present results while busy, as the controller does
    set_bist_busy(1'b1);
    bist_pass = 12'h0F0;
    bist_fail = 12'h00F;
    #50;
    set_bist_busy(1'b0);
    bist_pass = '0;
    bist_fail = '0;
    check_read(7'h08, 16'h00F0);
    check_read(7'h09, 16'h000F);
    spi_write(7'h01, 16'h0001);
    check_read(7'h08, 16'h00F0);
    spi_write(7'h01, 16'h0000);
    load_busy = 1'b1;
    spi_write(7'h04, 16'h0002);
    load_busy = 1'b0;
    sort_busy = 1'b1;
    spi_write(7'h04, 16'h0002);
    sort_busy = 1'b0;
    set_bist_busy(1'b1);
    spi_write(7'h04, 16'h0002);
    set_bist_busy(1'b0);
    spi_write(7'h01, 16'h0001);
    spi_write(7'h04, 16'h0002);
    spi_write(7'h01, 16'h0000);
    expect_equal("BIST starts refused", bist_starts, 0);
    check_read(7'h06, 16'h0008);
    check_read(7'h08, 16'h00F0);
    spi_write(7'h06, 16'h0008);
    starts_before = band_starts;
    spi_write(7'h04, 16'h0003);
    expect_equal("START with BIST_START", band_starts, starts_before + 1);
    expect_equal("BIST_START with START", bist_starts, 0);
    check_read(7'h06, 16'h0008);
    spi_write(7'h06, 16'h0008);
    spi_write(7'h04, 16'h0002);
    expect_equal("BIST starts", bist_starts, 1);
    check_read(7'h06, 16'h0000);
    check_read(7'h08, 16'h0000);
    check_read(7'h09, 16'h0000);
    set_bist_busy(1'b1);
    bist_fail = 12'h800;
    bist_pass = 12'h7FF;
    #50;
    set_bist_busy(1'b0);
    check_read(7'h08, 16'h07FF);
    check_read(7'h09, 16'h0800);
    bist_fail = '0;
    bist_pass = '0;

    // Band numbers in OVERFLOW_BAND
    // Bands are numbered by accepted START since rst_n. A core reset first
    // abandons the bands started so far, so the first of the five started next
    // is the oldest open band until band_end pulses move it on.
    $display("registers: OVERFLOW_BAND numbering");
    spi_write(7'h01, 16'h0001);
    spi_write(7'h01, 16'h0000);
    bands_started = band_starts;
    repeat (5) spi_write(7'h04, 16'h0001);
    expect_equal("band starts", band_starts, bands_started + 5);
    pulse(band_end);
    pulse(band_end);
    pulse(list_overflow);
    check_read(7'h0B, 16'(bands_started + 2));
    check_read(7'h06, 16'h0002);
    spi_write(7'h06, 16'h0002);
    pulse(band_end);
    check_read(7'h0B, 16'(bands_started + 2));
    pulse(list_overflow);
    check_read(7'h0B, 16'(bands_started + 3));

    // Check the snapshot taken at spi_cs_n fall
    fork
      spi_read(7'h0B, value);
      begin
        wait (!spi_cs_n);
        repeat (5) @(posedge clk_core);
        pulse(band_end);
        pulse(list_overflow);
      end
    join
    expect_equal("OVERFLOW_BAND snapshot", value, 16'(bands_started + 3));
    check_read(7'h0B, 16'(bands_started + 4));

    // Check that a core reset moves the next overflow to the next band started
    spi_write(7'h01, 16'h0001);
    spi_write(7'h01, 16'h0000);
    check_read(7'h0B, 16'(bands_started + 4));
    spi_write(7'h04, 16'h0001);
    pulse(list_overflow);
    check_read(7'h0B, 16'(bands_started + 5));
    spi_write(7'h04, 16'h0001);
    pulse(band_end);
    pulse(list_overflow);
    check_read(7'h0B, 16'(bands_started + 6));

    // Wrap the band number past 255
    while (band_starts < 260) begin
      spi_write(7'h04, 16'h0001);
      pulse(band_end);
    end
    pulse(list_overflow);
    check_read(7'h0B, 16'd3);
    check_read(7'h06, 16'h0002);
    spi_write(7'h06, 16'h003F);
    check_read(7'h06, 16'h0000);

    // Frames of one edge around the rise of rst_n
    // The SPI slave leaves reset with rst_n, but the register bank only after
    // its reset synchronizer, so such a frame can end before the bank runs. It
    // writes nothing, and the next write must land whole. rst_n rises at 20
    // phases of clk_core. A frame that starts at once after it has its edge
    // 30 ns later, and spi_cs_n rises 1 ps, 10 ns or 20 ns after the edge. A
    // frame that rst_n cuts has its edge 5 ns after the rise, and spi_cs_n
    // rises 30 ns after rst_n, the least that the interface allows.
    $display("registers: frames of one edge around the rise of rst_n");
    for (int run = 0; run < 80; run++) begin
      int          phase;
      bit          frame_cut;
      real         edge_delay;
      real         select_delay;
      logic [15:0] width_data;
      int          errors_before;
      errors_before = errors;
      phase = run / 4;
      frame_cut = run % 4 == 3;
      edge_delay = frame_cut ? 5.0 : 30.0;
      select_delay = frame_cut ? 25.0 : run % 4 == 0 ? 0.001 : 10.0 * (run % 4);
      width_data = 16'h000E + 16'(run * 16'h0101);
      @(posedge clk_core);
      rst_n = 1'b0;
      spi_mosi = 1'b0;
      if (frame_cut) begin
        spi_cs_n = 1'b0;
      end
      #(100.0 + core_period * phase / 20.0);
      rst_n = 1'b1;
      #0.001;
      spi_cs_n = 1'b0;
      #(edge_delay - 0.001);
      spi_sclk = 1'b1;
      #(select_delay);
      spi_cs_n = 1'b1;
      #(SPI_HALF_PERIOD - select_delay);
      spi_sclk = 1'b0;
      #(SELECT_HIGH_TIME - SPI_HALF_PERIOD + select_delay);
      check_write_landing(7'h03, width_data, SELECT_RISE_DEFAULT);
      check_read(7'h01, 16'h0000);
      check_read(7'h03, width_data);
      if (errors != errors_before) begin
        string frame_name;
        if (frame_cut) begin
          frame_name = "frame cut by rst_n";
        end else begin
          frame_name = "frame after rst_n";
        end
        $display("ERROR %t rst_n at phase %0d of 20, %s, spi_cs_n rising %0.3f ns after the edge: next frames failed",
                 $realtime, phase, frame_name, select_delay);
        errors++;
      end
    end
    $display("registers: 80 frames at 20 phases of rst_n checked");

    // Snapshot of a read frame at once after rst_n
    // The bank takes it in its first cycle out of reset, when the status
    // inputs already hold their values.
    $display("registers: status snapshot of a frame at once after rst_n");
    for (int phase = 0; phase < 4; phase++) begin
      sort_busy = 1'b1;
      @(posedge clk_core);
      rst_n = 1'b0;
      #(100.0 + core_period * phase / 4.0);
      rst_n = 1'b1;
      check_read(7'h05, 16'h0002);
      sort_busy = 1'b0;
      check_read(7'h05, 16'h0000);
    end

    // Reset in mid-frame, then the first access
    $display("registers: rst_n in mid-frame");
    spi_write(7'h02, 16'd77);
    fork
      spi_write(7'h02, 16'd99);
      begin
        #600;
        chip_reset();
      end
    join
    check_read(7'h02, 16'd1024);
    check_read(7'h07, 16'h0003);
    check_read(7'h08, 16'h0000);
    check_read(7'h0B, 16'h0000);

    // Check that rst_n restarts the band numbers
    $display("registers: OVERFLOW_BAND after rst_n");
    spi_write(7'h04, 16'h0001);
    spi_write(7'h04, 16'h0001);
    pulse(band_end);
    pulse(list_overflow);
    check_read(7'h0B, 16'd1);
    spi_write(7'h06, 16'h003F);

    // First access after a soft reset ends
    $display("registers: access in the frame after each soft reset");
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      spi_write(7'h01, 16'(1 << bit_index));
      spi_write(7'h01, 16'h0000);
      check_read(7'h00, 16'h5254);
    end

    // Core reset while the core side moves
    // The bench drives the register bank's busy and flag inputs itself, so it
    // checks the order of core_quiet and core_logic_reset_n, which the monitor
    // above does at every edge, and that the flags survive the reset.
    $display("registers: CORE_RESET with busy and flag inputs moving");
    resets_before = core_resets_seen;
    releases_before = core_releases_seen;
    core_side_moving = 1'b1;
    spi_write(7'h01, 16'h0001);
    spi_write(7'h01, 16'h0000);
    core_side_moving = 1'b0;
    @(negedge clk_core);
    #1;
    expect_equal("core resets seen", core_resets_seen, resets_before + 1);
    expect_equal("core reset releases seen", core_releases_seen, releases_before + 1);
    check_read(7'h06, 16'h0037);
    spi_write(7'h06, 16'h003F);
    check_read(7'h06, 16'h0000);
    check_read(7'h05, 16'h0000);
    $display("registers: core_quiet checked at %0d core edges over %0d core resets", quiet_edges_checked,
             core_resets_seen);

    // Test mode holds the soft resets off
    // The port clears are taken on clock edges, so they leave after a few
    // cycles of clk_core, which test mode puts on every domain.
    $display("registers: test mode");
    spi_write(7'h01, 16'h0007);
    expect_equal("core quiet", core_quiet, 1'b1);
    expect_equal("input port clear", input_port_clear, 1'b1);
    expect_equal("output port clear", output_port_clear, 1'b1);
    test_mode = 1'b1;
    #1;
    expect_equal("core logic reset in test mode", core_logic_reset_n, 1'b1);
    expect_equal("core quiet in test mode", core_quiet, 1'b0);
    expect_equal("core input clear in test mode", core_input_clear, 1'b0);
    expect_equal("SPI frame reset in test mode", spi_frame_reset_n, 1'b1);
    repeat (6) @(posedge clk_core);
    #1;
    expect_equal("core output clear in test mode", core_output_clear, 1'b0);
    expect_equal("input port clear in test mode", input_port_clear, 1'b0);
    expect_equal("output port clear in test mode", output_port_clear, 1'b0);
    rst_n = 1'b0;
    #1;
    expect_equal("core logic reset follows rst_n", core_logic_reset_n, 1'b0);
    expect_equal("input bus reset follows rst_n", input_bus_reset_n, 1'b0);
    expect_equal("output bus reset follows rst_n", output_bus_reset_n, 1'b0);
    expect_equal("SPI frame reset follows rst_n", spi_frame_reset_n, 1'b0);
    rst_n = 1'b1;
    test_mode = 1'b0;
    #200;

    // Open every clock gate with scan_en
    $display("registers: scan_en opens every clock gate");
    @(negedge clk_core);
    scan_en = 1'b1;
    repeat (8) @(negedge clk_core);
    scan_en = 1'b0;
    repeat (2) @(negedge clk_core);
    errors += clock_gate_checks::report("registers");

    $display("registers: %0d checks", checks);
    if (errors == 0) begin
      $display("PASS register_port_tb");
    end else begin
      $display("FAIL register_port_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
