// Output bus port

module output_port
  import rotator_pkg::*;
(
  input  logic        scan_en,

  // Line words, core domain
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        core_clear,
  input  logic        line_valid,
  output logic        line_ready,
  input  logic [31:0] line_data,
  input  logic        line_end,
  input  logic        line_single,

  // Output bus, ob_clk_src domain
  input  logic        bus_clock,
  input  logic        bus_reset_n,
  input  logic        bus_clear,
  input  logic        bus_credit,
  output logic [15:0] bus_data,
  output logic        bus_valid,
  output logic        bus_end_of_column
);

  localparam int ADDRESS_BITS = $clog2(OUTPUT_FIFO_DEPTH);
  localparam int CREDIT_BITS = 12;

  logic                   write_full;
  logic [31:0]            entry_data;
  logic                   entry_end;
  logic                   entry_single;
  logic                   entry_empty;
  logic                   credit_synchronized;
  logic                   credit_previous;
  logic [1:0]             credit_settle;
  logic                   credit_toggle;
  logic [CREDIT_BITS-1:0] credit_count;
  logic                   beat_high;
  logic                   last_beat;
  logic                   send;

  // Cross to the output bus clock
  // While the core side is cleared the core's line words are accepted and
  // dropped, and while the bus side is cleared it drops every entry, one a cycle.
  async_fifo #(
    .WIDTH(34),
    .ADDRESS_BITS(ADDRESS_BITS)
  ) u_fifo (
    .scan_en(scan_en),
    .write_clock(core_clock),
    .write_reset_n(core_reset_n),
    .write_enable(line_valid && !core_clear),
    .write_data({line_single, line_end, line_data}),
    .write_full(write_full),
    .write_count(),
    .read_clock(bus_clock),
    .read_reset_n(bus_reset_n),
    .read_enable((send && last_beat) || bus_clear),
    .read_data({entry_single, entry_end, entry_data}),
    .read_empty(entry_empty)
  );

  assign line_ready = !write_full || core_clear;

  // Synchronize the credit line
  synchronizer u_credit_sync (
    .clock(bus_clock),
    .reset_n(bus_reset_n),
    .data_in(bus_credit),
    .data_out(credit_synchronized)
  );

  // Detect credit toggles
  // After reset the detector loads the synchronized level for three cycles and
  // counts nothing, so a credit line held high is not taken for a toggle.
  always_ff @(posedge bus_clock or negedge bus_reset_n) begin
    if (!bus_reset_n) begin
      credit_settle <= '0;
      credit_previous <= 1'b0;
    end else begin
      if (credit_settle != 2'd3) begin
        credit_settle <= credit_settle + 1'b1;
      end
      credit_previous <= credit_synchronized;
    end
  end

  assign credit_toggle = credit_settle == 2'd3 && credit_synchronized != credit_previous;

  // Count beats granted and not yet sent
  always_ff @(posedge bus_clock or negedge bus_reset_n) begin
    if (!bus_reset_n) begin
      credit_count <= '0;
    end else begin
      credit_count <= credit_count + (credit_toggle ? CREDIT_BITS'(CREDIT_WORDS) : '0)
                      - CREDIT_BITS'(send);
    end
  end

  // Send one beat a cycle while data and credit allow
  assign send = !entry_empty && credit_count != '0 && !bus_clear;
  assign last_beat = beat_high || (entry_end && entry_single);

  always_ff @(posedge bus_clock or negedge bus_reset_n) begin
    if (!bus_reset_n) begin
      beat_high <= 1'b0;
    end else if (bus_clear) begin
      beat_high <= 1'b0;
    end else if (send) begin
      beat_high <= !last_beat;
    end
  end

  // Launch the bus from flops beside the pads
  // The port's clear stops send, so the beat already on the bus completes its
  // cycle and ob_valid falls at the next edge. Clearing these flops at once
  // would cut the beat short and lose the credit that it has taken.
  always_ff @(posedge bus_clock or negedge bus_reset_n) begin
    if (!bus_reset_n) begin
      bus_valid <= 1'b0;
      bus_end_of_column <= 1'b0;
      bus_data <= '0;
    end else begin
      bus_valid <= send;
      bus_end_of_column <= send && entry_end && last_beat;
      if (send) begin
        bus_data <= beat_high ? entry_data[31:16] : entry_data[15:0];
      end
    end
  end

endmodule
