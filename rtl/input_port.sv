// Input bus port

module input_port
  import rotator_pkg::*;
(
  input  logic        scan_en,

  // Input bus, ib_clk domain
  input  logic        bus_clock,
  input  logic        bus_reset_n,
  input  logic        bus_clear,
  input  logic [15:0] bus_data,
  input  logic        bus_valid,
  input  logic        bus_end_of_row,
  output logic        bus_credit,

  // Entry stream, core domain
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        core_clear,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [15:0] word_data,
  output logic        word_record,
  output logic        word_eor
);

  localparam int ADDRESS_BITS = $clog2(INPUT_FIFO_DEPTH);
  localparam int COUNT_BITS = ADDRESS_BITS + 1;
  localparam int TOGGLE_SPACING = 4;

  logic                  capture_valid;
  logic [15:0]           capture_data;
  logic                  capture_end_of_row;
  logic                  held_valid;
  logic [15:0]           held_data;
  logic                  entry_write;
  logic [17:0]           entry;
  logic [COUNT_BITS-1:0] occupancy;
  logic [COUNT_BITS-1:0] outstanding;
  logic [COUNT_BITS-1:0] returnable;
  logic [1:0]            credit_wait;
  logic                  return_credit;
  logic                  entry_empty;

  // Capture the bus at the pads
  // The valid flop is reset by rst_n alone, so that every word that reaches the
  // pads is counted for credit return, including words that arrive while the
  // port is cleared and are dropped.
  always_ff @(posedge bus_clock or negedge bus_reset_n) begin
    if (!bus_reset_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= bus_valid;
    end
  end

  always_ff @(posedge bus_clock) begin
    capture_data <= bus_data;
    capture_end_of_row <= bus_end_of_row;
  end

  // Hold each boundary word until the next word arrives
  // An end-of-row word that follows a boundary is written with it as one entry,
  // so that the load spends no core cycle on it. That word takes no entry, and
  // its credit is returned at once.
  always_ff @(posedge bus_clock or negedge bus_reset_n) begin
    if (!bus_reset_n) begin
      held_valid <= 1'b0;
    end else if (bus_clear) begin
      held_valid <= 1'b0;
    end else if (capture_valid) begin
      held_valid <= !capture_end_of_row;
    end
  end

  always_ff @(posedge bus_clock) begin
    if (capture_valid && !capture_end_of_row) begin
      held_data <= capture_data;
    end
  end

  // Write a boundary, a boundary that ends its row, or a bare end of row
  assign entry_write = capture_valid && !bus_clear && (held_valid || capture_end_of_row);
  assign entry = held_valid ? {1'b1, capture_end_of_row, held_data} : {1'b0, 1'b1, capture_data};

  // Cross to the core clock
  // While the core side is cleared it reads and drops every entry, one a cycle.
  async_fifo #(
    .WIDTH(18),
    .ADDRESS_BITS(ADDRESS_BITS)
  ) u_fifo (
    .scan_en(scan_en),
    .write_clock(bus_clock),
    .write_reset_n(bus_reset_n),
    .write_enable(entry_write),
    .write_data(entry),
    .write_full(),
    .write_count(occupancy),
    .read_clock(core_clock),
    .read_reset_n(core_reset_n),
    .read_enable(word_ready || core_clear),
    .read_data({word_record, word_eor, word_data}),
    .read_empty(entry_empty)
  );

  assign word_valid = !entry_empty && !core_clear;

  // Count words received and not yet returned
  // A word is returnable once it is neither held nor in the FIFO.
  assign returnable = outstanding - occupancy - COUNT_BITS'(held_valid);
  assign return_credit = returnable >= COUNT_BITS'(CREDIT_WORDS) && credit_wait == '0;

  always_ff @(posedge bus_clock or negedge bus_reset_n) begin
    if (!bus_reset_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + COUNT_BITS'(capture_valid)
                     - (return_credit ? COUNT_BITS'(CREDIT_WORDS) : '0);
    end
  end

  // Toggle the credit line, at most once every four cycles
  always_ff @(posedge bus_clock or negedge bus_reset_n) begin
    if (!bus_reset_n) begin
      bus_credit <= 1'b0;
      credit_wait <= '0;
    end else if (return_credit) begin
      bus_credit <= !bus_credit;
      credit_wait <= 2'(TOGGLE_SPACING - 1);
    end else if (credit_wait != '0) begin
      credit_wait <= credit_wait - 1'b1;
    end
  end

endmodule
