// Clock gate checks of the unit testbenches

package clock_gate_checks;

  int     gates = 0;
  int     scan_opened = 0;
  longint edges_passed = 0;
  longint edges_held = 0;
  int     groups = 0;
  longint group_checks = 0;
  longint group_holds = 0;
  int     capture_clocks = 0;
  longint capture_edges = 0;
  int     errors = 0;
  int     capture_errors = 0;

  // Print one failure, and only the first few of them
  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %s", message);
    end
  endfunction

  // Print one capture clock failure, from a count of its own
  // A capture check fails in every cycle of a faulty wrapper, so with one
  // count it would hide the first failures of the other checks.
  function automatic void capture_fail(string message);
    capture_errors++;
    if (capture_errors <= 10) begin
      $display("ERROR %s", message);
    end
  endfunction

  // Print the totals and count the failures
  // Every gate must have been opened by scan_en at least once.
  function automatic int report(string bench);
    int failures;
    $display("%s: %0d clock gates passed %0d edges and held %0d, %0d opened by scan_en", bench, gates,
             edges_passed, edges_held, scan_opened);
    $display("%s: %0d gated register groups compared with ungated copies in %0d cycles, %0d of them holding",
             bench, groups, group_checks, group_holds);
    if (capture_clocks != 0) begin
      $display("%s: %0d capture clocks passed %0d edges, each after a read at their macro's pins", bench,
               capture_clocks, capture_edges);
    end
    failures = errors + capture_errors;
    if (scan_opened != gates) begin
      $display("ERROR %0d of %0d clock gates were never opened by scan_en", gates - scan_opened, gates);
      failures++;
    end
    if (errors > 10) begin
      $display("ERROR %0d clock gate failures in all", errors);
    end
    if (capture_errors > 10) begin
      $display("ERROR %0d capture clock failures in all", capture_errors);
    end
    return failures;
  endfunction

endpackage

// Edges through one gate
// The gate must pass a rising edge exactly when its enable or scan_en was high
// just before the edge, which is the value that its latch holds. The gated
// edges are counted at the falling edge, when no gated edge can occur.
module clock_gate_check (
  input logic clock,
  input logic enable,
  input logic scan_en,
  input logic gated_clock
);
  import clock_gate_checks::*;

  logic open_at_edge = 1'b0;
  logic scan_at_edge = 1'b0;
  bit   armed = 1'b0;
  bit   scan_seen = 1'b0;
  int   gated_edges = 0;

  initial begin
    gates++;
  end

  always @(posedge gated_clock) begin
    gated_edges++;
  end

  always @(posedge clock) begin
    open_at_edge <= enable | scan_en;
    scan_at_edge <= scan_en;
    armed <= 1'b1;
  end

  always @(negedge clock) begin
    if (armed) begin
      if (open_at_edge && gated_edges != 1) begin
        fail($sformatf("%m: %0d gated edges at %0t with the gate open", gated_edges, $time));
      end else if (!open_at_edge && gated_edges != 0) begin
        fail($sformatf("%m: %0d gated edges at %0t with the gate closed", gated_edges, $time));
      end else if (open_at_edge) begin
        edges_passed++;
      end else begin
        edges_held++;
      end
      if (scan_at_edge && gated_edges == 1 && !scan_seen) begin
        scan_seen = 1'b1;
        scan_opened++;
      end
    end
    gated_edges = 0;
  end

endmodule

// Copy of a FIFO's words, written without a clock gate
module async_fifo_check #(
  parameter int WIDTH = 16,
  parameter int ADDRESS_BITS = 4
) (
  input logic                    write_clock,
  input logic                    write_accept,
  input logic [ADDRESS_BITS-1:0] write_address,
  input logic [WIDTH-1:0]        write_data,
  input logic [WIDTH-1:0]        storage [2 ** ADDRESS_BITS]
);
  import clock_gate_checks::*;

  logic [WIDTH-1:0] copy [2 ** ADDRESS_BITS];

  initial begin
    groups++;
    copy = storage;
  end

  always @(posedge write_clock) begin
    if (write_accept) begin
      copy[write_address] <= write_data;
    end
  end

  // Compare every word
  always @(negedge write_clock) begin
    group_checks++;
    if (!write_accept) begin
      group_holds++;
    end
    for (int i = 0; i < 2 ** ADDRESS_BITS; i++) begin
      if (storage[i] !== copy[i]) begin
        fail($sformatf("%m: word %0d holds %h, expected %h", i, storage[i], copy[i]));
      end
    end
  end

endmodule

// Copy of a capture register, loaded in every cycle
// The macro's read data change only with a read, so the gated register must
// equal a copy that loads in every cycle.
module capture_check #(
  parameter int WIDTH = 64
) (
  input logic             clock,
  input logic             read_issued,
  input logic [WIDTH-1:0] macro_data,
  input logic [WIDTH-1:0] captured
);
  import clock_gate_checks::*;

  logic [WIDTH-1:0] copy;

  initial begin
    groups++;
    copy = captured;
  end

  always @(posedge clock) begin
    copy <= macro_data;
  end

  always @(negedge clock) begin
    group_checks++;
    if (!read_issued) begin
      group_holds++;
    end
    if (captured !== copy) begin
      fail($sformatf("%m: captured %h, expected %h", captured, copy));
    end
  end

endmodule

// Capture clock against the macro's read pins
// A capture register must be clocked in the cycle after each read of its
// macro, as the macro's own pins show it, and in no other cycle unless scan_en
// was high. A read is an access with the read enable high on the port that
// BIST_EN selects, a write-through included. The wrapper's read flag is not
// consulted, so that a fault in the flag shows here.
module capture_clock_check (
  input logic clock,
  input logic scan_en,
  input logic macro_read,
  input logic gated_clock
);
  import clock_gate_checks::*;

  logic read_before = 1'b0;
  logic open_at_edge = 1'b0;
  bit   primed = 1'b0;
  bit   armed = 1'b0;
  int   gated_edges = 0;

  initial begin
    capture_clocks++;
  end

  always @(posedge gated_clock) begin
    gated_edges++;
  end

  always @(posedge clock) begin
    open_at_edge <= read_before | scan_en;
    read_before <= macro_read;
    primed <= 1'b1;
    armed <= primed;
  end

  always @(negedge clock) begin
    if (armed) begin
      if (!open_at_edge && gated_edges != 0) begin
        capture_fail($sformatf("%m: capture clock edge at %0t without a read at the macro pins", $time));
      end else if (open_at_edge && gated_edges != 1) begin
        capture_fail($sformatf("%m: %0d capture clock edges at %0t after a read at the macro pins", gated_edges, $time));
      end else if (open_at_edge) begin
        capture_edges++;
      end
    end
    gated_edges = 0;
  end

endmodule

// Copy of the merge pass's column tails, written without clock gates
module merge_column_check (
  input logic       clock,
  input logic       reset_n,
  input logic       append,
  input logic       fill_write,
  input logic [5:0] column,
  input logic [4:0] next_fill,
  input logic       empty,
  input logic [9:0] new_tail,
  input logic [9:0] pop_block,
  input logic [4:0] column_fill [64],
  input logic [9:0] column_head [64],
  input logic [9:0] column_tail [64]
);
  import clock_gate_checks::*;

  logic [4:0] fill_copy [64];
  logic [9:0] head_copy [64];
  logic [9:0] tail_copy [64];

  initial begin
    groups++;
    head_copy = column_head;
    tail_copy = column_tail;
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int c = 0; c < 64; c++) begin
        fill_copy[c] <= '0;
      end
    end else if (fill_write) begin
      fill_copy[column] <= next_fill;
    end
  end

  always @(posedge clock) begin
    if (append) begin
      tail_copy[column] <= new_tail;
      if (empty) begin
        head_copy[column] <= pop_block;
      end
    end
  end

  always @(negedge clock) begin
    group_checks++;
    if (!fill_write) begin
      group_holds++;
    end
    for (int c = 0; c < 64; c++) begin
      if (column_fill[c] !== fill_copy[c] || column_head[c] !== head_copy[c] || column_tail[c] !== tail_copy[c]) begin
        fail($sformatf("%m: column %0d holds fill %0d head %0d tail %0d, expected %0d %0d %0d", c, column_fill[c],
                       column_head[c], column_tail[c], fill_copy[c], head_copy[c], tail_copy[c]));
      end
    end
  end

endmodule

// Copy of the free list's ready words, written without clock gates
// Each word's gate opens on room in the list, whereas the word must change
// only at a push into it.
module ready_list_check #(
  parameter int DEPTH = 8
) (
  input logic                     clock,
  input logic                     push,
  input logic [$clog2(DEPTH)-1:0] write_pointer,
  input logic [9:0]               block,
  input logic [9:0]               words [DEPTH]
);
  import clock_gate_checks::*;

  logic [9:0] copy [DEPTH];

  initial begin
    groups++;
    copy = words;
  end

  always @(posedge clock) begin
    if (push) begin
      copy[write_pointer] <= block;
    end
  end

  // Compare every word
  always @(negedge clock) begin
    group_checks++;
    if (!push) begin
      group_holds++;
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (words[i] !== copy[i]) begin
        fail($sformatf("%m: ready word %0d holds block %0d, expected %0d", i, words[i], copy[i]));
      end
    end
  end

endmodule

// Copy of the active list, updated without a clock gate
module active_list_check
  import rotator_pkg::*;
(
  input logic                                  clock,
  input logic                                  reset_n,
  input logic                                  clear,
  input logic                                  apply,
  input logic [ACTIVE_DEPTH-1:0]               change,
  input logic [ACTIVE_DEPTH-1:0][ROW_BITS-1:0] next_row,
  input logic [ACTIVE_DEPTH-1:0]               next_empty,
  input logic [ACTIVE_DEPTH-1:0][ROW_BITS-1:0] entry_row,
  input logic [ACTIVE_DEPTH-1:0]               entry_empty
);
  import clock_gate_checks::*;

  logic [ACTIVE_DEPTH-1:0][ROW_BITS-1:0] row_copy;
  logic [ACTIVE_DEPTH-1:0]               empty_copy;

  initial begin
    groups++;
    row_copy = entry_row;
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      empty_copy <= '1;
    end else if (clear) begin
      empty_copy <= '1;
    end else if (apply) begin
      for (int i = 0; i < ACTIVE_DEPTH; i++) begin
        if (change[i]) begin
          empty_copy[i] <= next_empty[i];
        end
      end
    end
  end

  always @(posedge clock) begin
    for (int i = 0; i < ACTIVE_DEPTH; i++) begin
      if (apply && change[i]) begin
        row_copy[i] <= next_row[i];
      end
    end
  end

  always @(negedge clock) begin
    group_checks++;
    if (!apply && !clear) begin
      group_holds++;
    end
    if (entry_empty !== empty_copy || entry_row !== row_copy) begin
      fail($sformatf("%m: list %h %h, expected %h %h", entry_empty, entry_row, empty_copy, row_copy));
    end
  end

endmodule

// Copy of the parity fill's snapshot, loaded without a clock gate
module snapshot_check
  import rotator_pkg::*;
(
  input logic                                  clock,
  input logic                                  load,
  input logic [ACTIVE_DEPTH-1:0][ROW_BITS-1:0] list_row,
  input logic [ACTIVE_DEPTH-1:0]               list_empty,
  input logic [ACTIVE_DEPTH-1:0][ROW_BITS-1:0] snapshot_row,
  input logic [ACTIVE_DEPTH-1:0]               snapshot_empty
);
  import clock_gate_checks::*;

  logic [ACTIVE_DEPTH-1:0][ROW_BITS-1:0] row_copy;
  logic [ACTIVE_DEPTH-1:0]               empty_copy;

  initial begin
    groups++;
    row_copy = snapshot_row;
    empty_copy = snapshot_empty;
  end

  always @(posedge clock) begin
    if (load) begin
      row_copy <= list_row;
      empty_copy <= list_empty;
    end
  end

  always @(negedge clock) begin
    group_checks++;
    if (!load) begin
      group_holds++;
    end
    if (snapshot_empty !== empty_copy || snapshot_row !== row_copy) begin
      fail($sformatf("%m: snapshot %h %h, expected %h %h", snapshot_empty, snapshot_row, empty_copy, row_copy));
    end
  end

endmodule

// Bind the checks into every instance
bind clock_gate clock_gate_check u_gate_check (.*);

bind async_fifo async_fifo_check #(
  .WIDTH(WIDTH),
  .ADDRESS_BITS(ADDRESS_BITS)
) u_fifo_check (
  .write_clock(write_clock),
  .write_accept(write_accept),
  .write_address(write_binary[ADDRESS_BITS-1:0]),
  .write_data(write_data),
  .storage(words)
);

bind edge_sram capture_check #(.WIDTH(64)) u_capture_check (
  .clock(clock),
  .read_issued(read_issued),
  .macro_data(macro_read_data),
  .captured(read_data)
);

bind link_sram capture_check #(.WIDTH(16)) u_capture_check (
  .clock(clock),
  .read_issued(read_issued),
  .macro_data(macro_read_data),
  .captured(read_data)
);

bind bucket_sram capture_check #(.WIDTH(32)) u_capture_a_check (
  .clock(clock),
  .read_issued(read_a_issued),
  .macro_data(macro_a_data),
  .captured(read_data)
);

bind bucket_sram capture_check #(.WIDTH(32)) u_capture_b_check (
  .clock(clock),
  .read_issued(read_b_issued),
  .macro_data(macro_b_data),
  .captured(captured_b_data)
);

bind edge_sram capture_clock_check u_capture_clock_check (
  .clock(clock),
  .scan_en(scan_en),
  .macro_read(u_macro.A_BIST_EN ? u_macro.A_BIST_MEN & u_macro.A_BIST_REN : u_macro.A_MEN & u_macro.A_REN),
  .gated_clock(capture_clock)
);

bind link_sram capture_clock_check u_capture_clock_check (
  .clock(clock),
  .scan_en(scan_en),
  .macro_read(u_macro.A_BIST_EN ? u_macro.A_BIST_MEN & u_macro.A_BIST_REN : u_macro.A_MEN & u_macro.A_REN),
  .gated_clock(capture_clock)
);

bind bucket_sram capture_clock_check u_capture_a_clock_check (
  .clock(clock),
  .scan_en(scan_en),
  .macro_read(u_macro.A_BIST_EN ? u_macro.A_BIST_MEN & u_macro.A_BIST_REN : u_macro.A_MEN & u_macro.A_REN),
  .gated_clock(capture_a_clock)
);

bind bucket_sram capture_clock_check u_capture_b_clock_check (
  .clock(clock),
  .scan_en(scan_en),
  .macro_read(u_macro.B_BIST_EN ? u_macro.B_BIST_MEN & u_macro.B_BIST_REN : u_macro.B_MEN & u_macro.B_REN),
  .gated_clock(capture_b_clock)
);

bind merge_pass merge_column_check u_column_check (.*);

bind free_list ready_list_check #(.DEPTH(READY_DEPTH)) u_ready_check (
  .clock(clock),
  .push(ready_push),
  .write_pointer(ready_write),
  .block(ready_in),
  .words(ready_block)
);

bind active_list active_list_check u_list_check (.*);

bind parity_fill snapshot_check u_snapshot_check (
  .clock(clock),
  .load(load),
  .list_row(list_row),
  .list_empty(list_empty),
  .snapshot_row(snapshot_row),
  .snapshot_empty(snapshot_empty)
);
