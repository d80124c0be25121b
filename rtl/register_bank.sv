// Register bank

module register_bank
  import rotator_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // SPI slave
  input  logic        spi_select_n,
  output logic        frame_epoch,
  input  logic        epoch_seen,
  input  logic        write_request,
  input  logic [6:0]  write_address,
  input  logic [15:0] write_data,
  input  logic [6:0]  read_address,
  output logic [15:0] read_data,

  // Soft resets
  output logic        core_reset,
  output logic        input_reset,
  output logic        output_reset,

  // Band control
  output logic        band_start,
  output logic [10:0] band_rows,
  output logic [14:0] band_width,
  input  logic        load_busy,
  input  logic        sort_busy,
  input  logic        line_busy,
  input  logic        band_overflow,
  input  logic        width_error,
  input  logic        list_overflow,
  input  logic        band_end,
  input  logic        band_done,

  // Memory BIST
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [11:0] bist_pass,
  input  logic [11:0] bist_fail,

  output logic        irq
);

  // Register addresses
  localparam logic [6:0] ID_ADDRESS = 7'h00;
  localparam logic [6:0] CONTROL_ADDRESS = 7'h01;
  localparam logic [6:0] ROWS_ADDRESS = 7'h02;
  localparam logic [6:0] WIDTH_ADDRESS = 7'h03;
  localparam logic [6:0] COMMAND_ADDRESS = 7'h04;
  localparam logic [6:0] STATUS_ADDRESS = 7'h05;
  localparam logic [6:0] FLAGS_ADDRESS = 7'h06;
  localparam logic [6:0] IRQ_ENABLE_ADDRESS = 7'h07;
  localparam logic [6:0] BIST_PASS_ADDRESS = 7'h08;
  localparam logic [6:0] BIST_FAIL_ADDRESS = 7'h09;
  localparam logic [6:0] DEPTH_ADDRESS = 7'h0A;
  localparam logic [6:0] OVERFLOW_BAND_ADDRESS = 7'h0B;
  localparam logic [6:0] REVISION_ADDRESS = 7'h0C;

  localparam logic [15:0] ID_VALUE = 16'h5254;
  localparam logic [3:0] REVISION = 4'd1;
  localparam logic [5:0] IRQ_ENABLE_RESET = 6'h03;

  logic        request_synchronized;
  logic        request_previous;
  logic        write_strobe;
  logic        select_synchronized;
  logic        select_previous;
  logic        frame_start;
  logic        frame_end;
  logic [1:0]  frame_end_delay;
  logic        epoch_taken;
  logic        rows_legal;
  logic        width_legal;
  logic        start_written;
  logic        bist_start_written;
  logic        start_accepted;
  logic        bist_start_accepted;
  logic        start_error;
  logic [5:0]  flags;
  logic [5:0]  flag_events;
  logic [5:0]  flag_clear;
  logic [5:0]  irq_enable;
  logic [11:0] bist_pass_register;
  logic [11:0] bist_fail_register;
  logic [3:0]  status;
  logic [3:0]  status_snapshot;
  logic [5:0]  flags_snapshot;
  logic [11:0] bist_pass_snapshot;
  logic [11:0] bist_fail_snapshot;
  logic [7:0]  started_band;
  logic [7:0]  swept_band;
  logic [7:0]  overflow_band;
  logic [7:0]  overflow_band_snapshot;
  logic        settings_clock;
  logic        band_number_clock;
  logic        bist_result_clock;
  logic        snapshot_clock;

  // Take each write handed over by the SPI slave
  synchronizer u_request_sync (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(write_request),
    .data_out(request_synchronized)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_previous <= 1'b0;
    end else begin
      request_previous <= request_synchronized;
    end
  end

  assign write_strobe = request_synchronized != request_previous;

  // Write the settings
  // Each register group of this bank has its own clock gate, opened when the
  // group can change and during reset, so that a simulation whose reset is
  // low from the start still resets the group.
  clock_gate u_settings_gate (
    .clock(clock),
    .enable(write_strobe | ~reset_n),
    .scan_en(scan_en),
    .gated_clock(settings_clock)
  );

  always_ff @(posedge settings_clock or negedge reset_n) begin
    if (!reset_n) begin
      core_reset <= 1'b0;
      input_reset <= 1'b0;
      output_reset <= 1'b0;
      band_rows <= 11'(MAX_ROWS);
      band_width <= 15'(MAX_WIDTH);
      irq_enable <= IRQ_ENABLE_RESET;
    end else if (write_strobe) begin
      case (write_address)
        CONTROL_ADDRESS: begin
          core_reset <= write_data[0];
          input_reset <= write_data[1];
          output_reset <= write_data[2];
        end
        ROWS_ADDRESS: band_rows <= write_data[10:0];
        WIDTH_ADDRESS: band_width <= write_data[14:0];
        IRQ_ENABLE_ADDRESS: irq_enable <= write_data[5:0];
        default: ;
      endcase
    end
  end

  // Check the START and BIST_START rules
  // Both are refused while the core is held in its soft reset, because the
  // logic that would run them cannot take the request.
  assign rows_legal = band_rows != '0 && band_rows <= 11'(MAX_ROWS);
  assign width_legal = band_width != '0 && band_width <= 15'(MAX_WIDTH);

  assign start_written = write_strobe && write_address == COMMAND_ADDRESS && write_data[0];
  assign bist_start_written = write_strobe && write_address == COMMAND_ADDRESS && write_data[1];

  assign start_accepted = start_written && !load_busy && !bist_busy && !core_reset
                          && rows_legal && width_legal;
  assign bist_start_accepted = bist_start_written && !start_written && !load_busy && !sort_busy
                               && !bist_busy && !core_reset;
  assign start_error = (start_written && !start_accepted)
                       || (bist_start_written && !bist_start_accepted);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      band_start <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      band_start <= start_accepted;
      bist_start <= bist_start_accepted;
    end
  end

  // Set and clear the flags
  // An event in the cycle of a clearing write wins, so that no event is lost.
  assign flag_events = {band_done, bist_done, start_error, width_error, list_overflow, band_overflow};
  assign flag_clear = write_strobe && write_address == FLAGS_ADDRESS ? write_data[5:0] : '0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_events;
    end
  end

  // Number the bands for the list overflow report
  // The sweep takes the bands in START order, and a core reset abandons every
  // band in the chip, so the next band to be swept is the next one started.
  clock_gate u_band_number_gate (
    .clock(clock),
    .enable(band_start | core_reset | band_end | list_overflow | ~reset_n),
    .scan_en(scan_en),
    .gated_clock(band_number_clock)
  );

  always_ff @(posedge band_number_clock or negedge reset_n) begin
    if (!reset_n) begin
      started_band <= '0;
      swept_band <= '0;
      overflow_band <= '0;
    end else begin
      if (band_start) begin
        started_band <= started_band + 1'b1;
      end
      if (core_reset) begin
        swept_band <= started_band;
      end else if (band_end) begin
        swept_band <= swept_band + 1'b1;
      end
      if (list_overflow) begin
        overflow_band <= swept_band;
      end
    end
  end

  // Raise the interrupt
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(flags & irq_enable);
    end
  end

  // Keep the BIST results through core resets
  // The controller's pass and fail bits change only while it is busy.
  clock_gate u_bist_result_gate (
    .clock(clock),
    .enable(bist_start | bist_busy | ~reset_n),
    .scan_en(scan_en),
    .gated_clock(bist_result_clock)
  );

  always_ff @(posedge bist_result_clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_pass_register <= '0;
      bist_fail_register <= '0;
    end else if (bist_start) begin
      bist_pass_register <= '0;
      bist_fail_register <= '0;
    end else begin
      bist_pass_register <= bist_pass_register | bist_pass;
      bist_fail_register <= bist_fail_register | bist_fail;
    end
  end

  // Take the read snapshot when spi_cs_n falls
  // Only registers that the core changes are copied. The settings change only
  // by SPI writes, which land before the next frame can begin. The SPI slave
  // leaves reset when rst_n rises, up to three core cycles before this bank,
  // and a frame may start at once. The select's synchronizer is therefore not
  // reset, so that in the bank's first cycle it already shows spi_cs_n as it
  // was a cycle before. A frame's spi_cs_n stays low for at least 30 ns, which
  // is then still in view, and the bank sees the frame start and end.
  synchronizer #(
    .RESET_VALUE(1'b1)
  ) u_select_sync (
    .clock(clock),
    .reset_n(1'b1),
    .data_in(spi_select_n),
    .data_out(select_synchronized)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      select_previous <= 1'b1;
    end else begin
      select_previous <= select_synchronized;
    end
  end

  assign frame_start = select_previous && !select_synchronized;
  assign frame_end = !select_previous && select_synchronized;

  // Mark each frame's end for the SPI slave
  // The slave restarts its edge count on the first edge that finds the epoch
  // changed, and copies the epoch at every edge. The epoch toggles at a frame's
  // end only if the slave has taken its present value, so a frame without edges
  // leaves the restart pending. The slave's copy crosses by a synchronizer of
  // its own and is judged two cycles after the end is seen, when it shows every
  // edge of the frame. The toggle comes at most six core cycles after spi_cs_n
  // rises, long before the next frame's first edge.
  synchronizer u_epoch_sync (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(epoch_seen),
    .data_out(epoch_taken)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_end_delay <= '0;
      frame_epoch <= 1'b0;
    end else begin
      frame_end_delay <= {frame_end_delay[0], frame_end};
      if (frame_end_delay[1] && epoch_taken == frame_epoch) begin
        frame_epoch <= !frame_epoch;
      end
    end
  end

  assign status = {bist_busy, line_busy, sort_busy, load_busy};

  clock_gate u_snapshot_gate (
    .clock(clock),
    .enable(frame_start | ~reset_n),
    .scan_en(scan_en),
    .gated_clock(snapshot_clock)
  );

  always_ff @(posedge snapshot_clock or negedge reset_n) begin
    if (!reset_n) begin
      status_snapshot <= '0;
      flags_snapshot <= '0;
      bist_pass_snapshot <= '0;
      bist_fail_snapshot <= '0;
      overflow_band_snapshot <= '0;
    end else if (frame_start) begin
      status_snapshot <= status;
      flags_snapshot <= flags;
      bist_pass_snapshot <= bist_pass_register;
      bist_fail_snapshot <= bist_fail_register;
      overflow_band_snapshot <= overflow_band;
    end
  end

  // Select the register to read
  always_comb begin
    case (read_address)
      ID_ADDRESS: read_data = ID_VALUE;
      CONTROL_ADDRESS: read_data = {13'b0, output_reset, input_reset, core_reset};
      ROWS_ADDRESS: read_data = {5'b0, band_rows};
      WIDTH_ADDRESS: read_data = {1'b0, band_width};
      STATUS_ADDRESS: read_data = {12'b0, status_snapshot};
      FLAGS_ADDRESS: read_data = {10'b0, flags_snapshot};
      IRQ_ENABLE_ADDRESS: read_data = {10'b0, irq_enable};
      BIST_PASS_ADDRESS: read_data = {4'b0, bist_pass_snapshot};
      BIST_FAIL_ADDRESS: read_data = {4'b0, bist_fail_snapshot};
      DEPTH_ADDRESS: read_data = 16'(ACTIVE_DEPTH);
      OVERFLOW_BAND_ADDRESS: read_data = {8'b0, overflow_band_snapshot};
      REVISION_ADDRESS: read_data = {12'b0, REVISION};
      default: read_data = '0;
    endcase
  end

endmodule
