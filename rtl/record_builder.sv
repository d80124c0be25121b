// Record builder

module record_builder (
  input  logic        clock,
  input  logic        reset_n,

  // Load control
  input  logic        start,
  input  logic [10:0] rows,
  input  logic [14:0] width,
  output logic        done,

  // Input entries
  // An entry carries a boundary, the end of a row, or a boundary that ends its
  // row. The last kind takes one cycle for both.
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [15:0] word_data,
  input  logic        word_record,
  input  logic        word_eor,

  // Records to the bucket pass
  output logic        record_valid,
  output logic [9:0]  record_row,
  output logic [13:0] record_column,
  output logic        width_error
);

  logic        active;
  logic [9:0]  row;
  logic [9:0]  last_row;
  logic [14:0] band_width;
  logic        take;
  logic [14:0] column;
  logic        too_wide;

  assign word_ready = active;
  assign take = word_valid & active;
  assign column = word_data[14:0];
  assign too_wide = word_data[15] | (column > band_width);

  // Count rows of the band
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      row <= '0;
      last_row <= '0;
      band_width <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        row <= '0;
        last_row <= 10'(rows - 11'd1);
        band_width <= width;
      end else if (take && word_eor) begin
        row <= row + 10'd1;
        if (row == last_row) begin
          active <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Check the column and tag it with its row
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
      width_error <= 1'b0;
    end else begin
      record_valid <= take & word_record & ~too_wide & (column != band_width);
      width_error <= take & word_record & too_wide;
    end
  end

  always_ff @(posedge clock) begin
    record_row <= row;
    record_column <= column[13:0];
  end

endmodule
