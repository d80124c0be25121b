// Edge buffer, bucket and merge passes

module memory_system (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // Input FIFO read side
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [15:0] word_data,
  input  logic        word_record,
  input  logic        word_eor,

  // Band control
  input  logic        band_start,
  input  logic [10:0] band_rows,
  input  logic [14:0] band_width,
  output logic        load_busy,
  output logic        sort_busy,
  output logic        band_overflow,
  output logic        width_error,

  // Item stream to the sweep
  output logic        item_valid,
  input  logic        item_ready,
  output logic        item_end,
  output logic        item_skip,
  output logic [9:0]  item_row,
  output logic [13:0] item_column,
  output logic [10:0] item_rows,
  output logic [14:0] item_width,

  // Memory BIST access
  input  logic        bist_enable,
  input  logic [10:0] bist_edge_address,
  input  logic        bist_edge_write,
  input  logic        bist_edge_read,
  input  logic        bist_edge_data,
  input  logic        bist_edge_expect,
  output logic [7:0]  bist_edge_mismatch,
  input  logic [9:0]  bist_link_address,
  input  logic        bist_link_write,
  input  logic        bist_link_read,
  input  logic        bist_link_data,
  input  logic        bist_link_expect,
  output logic [1:0]  bist_link_mismatch,
  input  logic [7:0]  bist_table_a_address,
  input  logic        bist_table_a_write,
  input  logic        bist_table_a_read,
  input  logic        bist_table_a_data,
  input  logic        bist_table_a_expect,
  input  logic [7:0]  bist_table_b_address,
  input  logic        bist_table_b_write,
  input  logic        bist_table_b_read,
  input  logic        bist_table_b_data,
  input  logic        bist_table_b_expect,
  output logic [1:0]  bist_table_a_mismatch,
  output logic [1:0]  bist_table_b_mismatch
);

  // Half control
  logic         load_start;
  logic         load_half;
  logic [10:0]  load_rows;
  logic [14:0]  load_width;
  logic         load_done;
  logic         sort_start;
  logic         sort_active;
  logic         sort_half;
  logic         sort_skip;
  logic [10:0]  sort_rows;
  logic [14:0]  sort_width;
  logic         sort_done;
  logic [1:0]   load_select;
  logic [1:0]   sort_select;

  // Record builder to bucket pass
  logic         record_valid;
  logic [9:0]   record_row;
  logic [13:0]  record_column;

  // Bucket pass
  logic [255:0] bucket_valid;
  logic [9:0]   blocks_used;
  logic         load_overflowed;
  logic         load_edge_valid;
  logic [1:0]   load_edge_macro;
  logic [10:0]  load_edge_address;
  logic [23:0]  load_edge_record;
  logic         load_edge_upper;
  logic         load_table_read_enable;
  logic [7:0]   load_table_read_address;
  logic [24:0]  load_table_read_data;
  logic         load_table_write_enable;
  logic [7:0]   load_table_write_address;
  logic [24:0]  load_table_write_data;
  logic         load_link_write_enable;
  logic [9:0]   load_link_address;
  logic [14:0]  load_link_write_data;

  // Merge pass
  logic         walk_valid;
  logic         walk_ready;
  logic [9:0]   walk_head;
  logic [9:0]   walk_tail;
  logic [4:0]   walk_count;
  logic         bucket_record_valid;
  logic         bucket_record_ready;
  logic [9:0]   bucket_record_row;
  logic [13:0]  bucket_record_column;
  logic         bucket_record_last;
  logic         bucket_record_end;
  logic         pop_valid;
  logic         pop;
  logic [9:0]   pop_block;
  logic         merge_edge_valid;
  logic [1:0]   merge_edge_macro;
  logic [10:0]  merge_edge_address;
  logic [23:0]  merge_edge_record;
  logic         merge_edge_upper;
  logic         merge_link_request;
  logic [9:0]   merge_link_address;
  logic [14:0]  merge_link_write_data;
  logic         merge_link_grant;
  logic         chain_valid;
  logic         chain_ready;
  logic         chain_end;
  logic [9:0]   chain_head;
  logic [9:0]   chain_tail;
  logic [4:0]   chain_count;

  // Chain readers and free list
  logic         bucket_link_request;
  logic [9:0]   bucket_link_address;
  logic         bucket_link_grant;
  logic         bucket_edge_request;
  logic [1:0]   bucket_edge_macro;
  logic [10:0]  bucket_edge_address;
  logic         bucket_edge_grant;
  logic         bucket_free_valid;
  logic         bucket_free_ready;
  logic [9:0]   bucket_free_block;
  logic         column_link_request;
  logic [9:0]   column_link_address;
  logic         column_link_grant;
  logic         column_edge_request;
  logic [1:0]   column_edge_macro;
  logic [10:0]  column_edge_address;
  logic         column_edge_grant;
  logic         column_free_valid;
  logic         column_free_ready;
  logic [9:0]   column_free_block;
  logic         column_record_last;
  logic         free_link_request;
  logic         free_link_write;
  logic [9:0]   free_link_address;
  logic [14:0]  free_link_write_data;
  logic         free_link_grant;

  // Sort side requests
  logic [3:0]   sort_edge_enable;
  logic [3:0]   sort_edge_write;
  logic [10:0]  sort_edge_address [4];
  logic [23:0]  sort_edge_record;
  logic         sort_edge_upper;
  logic         sort_table_read_enable;
  logic [7:0]   sort_table_read_address;
  logic [24:0]  sort_table_read_data;
  logic         sort_link_enable;
  logic         sort_link_write;
  logic [9:0]   sort_link_address;
  logic [14:0]  sort_link_write_data;
  logic [14:0]  sort_link_read_data;
  logic [47:0]  sort_edge_read_data [4];

  // Macro inputs and outputs
  logic [3:0]   port_edge_enable [2];
  logic [3:0]   port_edge_write [2];
  logic [10:0]  port_edge_address [2][4];
  logic [23:0]  port_edge_record [2][4];
  logic [3:0]   port_edge_mask_upper [2];
  logic [3:0]   port_edge_mask_lower [2];
  logic [1:0]   port_table_read_enable;
  logic [7:0]   port_table_read_address [2];
  logic [1:0]   port_table_write_enable;
  logic [7:0]   port_table_write_address [2];
  logic [24:0]  port_table_write_data [2];
  logic [1:0]   port_link_enable;
  logic [1:0]   port_link_write;
  logic [9:0]   port_link_address [2];
  logic [14:0]  port_link_write_data [2];
  logic [63:0]  edge_read_data [2][4];
  logic [31:0]  table_read_data [2];
  logic [15:0]  link_read_data [2];

  // BIST memory enables
  logic         bist_edge_select;
  logic         bist_link_select;
  logic         bist_table_a_select;
  logic         bist_table_b_select;

  half_control u_half_control (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .band_start(band_start),
    .band_rows(band_rows),
    .band_width(band_width),
    .load_busy(load_busy),
    .sort_busy(sort_busy),
    .load_start(load_start),
    .load_half(load_half),
    .load_rows(load_rows),
    .load_width(load_width),
    .load_done(load_done),
    .load_overflowed(load_overflowed),
    .sort_start(sort_start),
    .sort_active(sort_active),
    .sort_half(sort_half),
    .sort_skip(sort_skip),
    .sort_rows(sort_rows),
    .sort_width(sort_width),
    .sort_done(sort_done)
  );

  // Assign each half to its side
  assign sort_select[0] = sort_active & ~sort_half;
  assign sort_select[1] = sort_active & sort_half;
  assign load_select[0] = ~load_half & ~sort_select[0];
  assign load_select[1] = load_half & ~sort_select[1];

  record_builder u_record_builder (
    .clock(clock),
    .reset_n(reset_n),
    .start(load_start),
    .rows(load_rows),
    .width(load_width),
    .done(load_done),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_data(word_data),
    .word_record(word_record),
    .word_eor(word_eor),
    .record_valid(record_valid),
    .record_row(record_row),
    .record_column(record_column),
    .width_error(width_error)
  );

  bucket_pass u_bucket_pass (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .start(load_start),
    .clear_valid(sort_start),
    .bucket_valid(bucket_valid),
    .blocks_used(blocks_used),
    .overflowed(load_overflowed),
    .overflow_event(band_overflow),
    .record_valid(record_valid),
    .record_row(record_row),
    .record_column(record_column),
    .table_read_enable(load_table_read_enable),
    .table_read_address(load_table_read_address),
    .table_read_data(load_table_read_data),
    .edge_write_valid(load_edge_valid),
    .edge_write_macro(load_edge_macro),
    .edge_write_address(load_edge_address),
    .edge_write_record(load_edge_record),
    .edge_write_upper(load_edge_upper),
    .table_write_enable(load_table_write_enable),
    .table_write_address(load_table_write_address),
    .table_write_data(load_table_write_data),
    .link_write_enable(load_link_write_enable),
    .link_write_address(load_link_address),
    .link_write_data(load_link_write_data)
  );

  merge_pass u_merge_pass (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .start(sort_start),
    .skip(load_overflowed),
    .load_valid(bucket_valid),
    .table_read_enable(sort_table_read_enable),
    .table_read_address(sort_table_read_address),
    .table_read_data(sort_table_read_data),
    .walk_valid(walk_valid),
    .walk_ready(walk_ready),
    .walk_head(walk_head),
    .walk_tail(walk_tail),
    .walk_count(walk_count),
    .record_valid(bucket_record_valid),
    .record_ready(bucket_record_ready),
    .record_row(bucket_record_row),
    .record_column(bucket_record_column),
    .record_last(bucket_record_last),
    .pop_valid(pop_valid),
    .pop(pop),
    .pop_block(pop_block),
    .edge_write_valid(merge_edge_valid),
    .edge_write_macro(merge_edge_macro),
    .edge_write_address(merge_edge_address),
    .edge_write_record(merge_edge_record),
    .edge_write_upper(merge_edge_upper),
    .link_request(merge_link_request),
    .link_address(merge_link_address),
    .link_write_data(merge_link_write_data),
    .link_grant(merge_link_grant),
    .chain_valid(chain_valid),
    .chain_ready(chain_ready),
    .chain_end(chain_end),
    .chain_head(chain_head),
    .chain_tail(chain_tail),
    .chain_count(chain_count)
  );

  // Read the bucket chains for the merge
  chain_reader #(.BUFFER_DEPTH(8)) u_bucket_reader (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .clear(sort_start),
    .chain_valid(walk_valid),
    .chain_ready(walk_ready),
    .chain_end(1'b0),
    .chain_head(walk_head),
    .chain_tail(walk_tail),
    .chain_count(walk_count),
    .link_request(bucket_link_request),
    .link_address(bucket_link_address),
    .link_grant(bucket_link_grant),
    .link_read_data(sort_link_read_data),
    .edge_request(bucket_edge_request),
    .edge_macro(bucket_edge_macro),
    .edge_address(bucket_edge_address),
    .edge_grant(bucket_edge_grant),
    .edge_read_data(sort_edge_read_data),
    .free_valid(bucket_free_valid),
    .free_ready(bucket_free_ready),
    .free_block(bucket_free_block),
    .record_valid(bucket_record_valid),
    .record_ready(bucket_record_ready),
    .record_row(bucket_record_row),
    .record_column(bucket_record_column),
    .record_last(bucket_record_last),
    .record_end(bucket_record_end)
  );

  // Read the sorted chains for the sweep
  chain_reader u_column_reader (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .clear(sort_start),
    .chain_valid(chain_valid),
    .chain_ready(chain_ready),
    .chain_end(chain_end),
    .chain_head(chain_head),
    .chain_tail(chain_tail),
    .chain_count(chain_count),
    .link_request(column_link_request),
    .link_address(column_link_address),
    .link_grant(column_link_grant),
    .link_read_data(sort_link_read_data),
    .edge_request(column_edge_request),
    .edge_macro(column_edge_macro),
    .edge_address(column_edge_address),
    .edge_grant(column_edge_grant),
    .edge_read_data(sort_edge_read_data),
    .free_valid(column_free_valid),
    .free_ready(column_free_ready),
    .free_block(column_free_block),
    .record_valid(item_valid),
    .record_ready(item_ready),
    .record_row(item_row),
    .record_column(item_column),
    .record_last(column_record_last),
    .record_end(item_end)
  );

  free_list #(.READY_DEPTH(16)) u_free_list (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .start(sort_start),
    .first_unused(blocks_used),
    .pop_valid(pop_valid),
    .pop(pop),
    .pop_block(pop_block),
    .free_a_valid(column_free_valid),
    .free_a_ready(column_free_ready),
    .free_a_block(column_free_block),
    .free_b_valid(bucket_free_valid),
    .free_b_ready(bucket_free_ready),
    .free_b_block(bucket_free_block),
    .link_request(free_link_request),
    .link_write(free_link_write),
    .link_address(free_link_address),
    .link_write_data(free_link_write_data),
    .link_grant(free_link_grant),
    .link_read_data(sort_link_read_data)
  );

  port_arbiter u_port_arbiter (
    .merge_edge_valid(merge_edge_valid),
    .merge_edge_macro(merge_edge_macro),
    .merge_edge_address(merge_edge_address),
    .merge_edge_record(merge_edge_record),
    .merge_edge_upper(merge_edge_upper),
    .column_edge_request(column_edge_request),
    .column_edge_macro(column_edge_macro),
    .column_edge_address(column_edge_address),
    .column_edge_grant(column_edge_grant),
    .bucket_edge_request(bucket_edge_request),
    .bucket_edge_macro(bucket_edge_macro),
    .bucket_edge_address(bucket_edge_address),
    .bucket_edge_grant(bucket_edge_grant),
    .merge_link_request(merge_link_request),
    .merge_link_address(merge_link_address),
    .merge_link_write_data(merge_link_write_data),
    .merge_link_grant(merge_link_grant),
    .free_link_request(free_link_request),
    .free_link_write(free_link_write),
    .free_link_address(free_link_address),
    .free_link_write_data(free_link_write_data),
    .free_link_grant(free_link_grant),
    .column_link_request(column_link_request),
    .column_link_address(column_link_address),
    .column_link_grant(column_link_grant),
    .bucket_link_request(bucket_link_request),
    .bucket_link_address(bucket_link_address),
    .bucket_link_grant(bucket_link_grant),
    .edge_enable(sort_edge_enable),
    .edge_write(sort_edge_write),
    .edge_address(sort_edge_address),
    .edge_record(sort_edge_record),
    .edge_upper(sort_edge_upper),
    .link_enable(sort_link_enable),
    .link_write(sort_link_write),
    .link_address(sort_link_address),
    .link_write_data(sort_link_write_data)
  );

  // Close the band when the sweep takes its end item
  assign item_skip = item_end & sort_skip;
  assign item_rows = sort_rows;
  assign item_width = sort_width;
  assign sort_done = item_valid & item_ready & item_end;

  // Select the read data of each side's half
  assign load_table_read_data = load_half ? table_read_data[1][24:0] : table_read_data[0][24:0];
  assign sort_table_read_data = sort_half ? table_read_data[1][24:0] : table_read_data[0][24:0];
  assign sort_link_read_data = sort_half ? link_read_data[1][14:0] : link_read_data[0][14:0];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (sort_half) begin
        sort_edge_read_data[m] = {edge_read_data[1][m][55:32], edge_read_data[1][m][23:0]};
      end else begin
        sort_edge_read_data[m] = {edge_read_data[0][m][55:32], edge_read_data[0][m][23:0]};
      end
    end
  end

  half_port u_port_h0 (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .load_select(load_select[0]),
    .sort_select(sort_select[0]),
    .load_edge_valid(load_edge_valid),
    .load_edge_macro(load_edge_macro),
    .load_edge_address(load_edge_address),
    .load_edge_record(load_edge_record),
    .load_edge_upper(load_edge_upper),
    .load_table_read_enable(load_table_read_enable),
    .load_table_read_address(load_table_read_address),
    .load_table_write_enable(load_table_write_enable),
    .load_table_write_address(load_table_write_address),
    .load_table_write_data(load_table_write_data),
    .load_link_write_enable(load_link_write_enable),
    .load_link_address(load_link_address),
    .load_link_write_data(load_link_write_data),
    .sort_edge_enable(sort_edge_enable),
    .sort_edge_write(sort_edge_write),
    .sort_edge_address(sort_edge_address),
    .sort_edge_record(sort_edge_record),
    .sort_edge_upper(sort_edge_upper),
    .sort_table_read_enable(sort_table_read_enable),
    .sort_table_read_address(sort_table_read_address),
    .sort_link_enable(sort_link_enable),
    .sort_link_write(sort_link_write),
    .sort_link_address(sort_link_address),
    .sort_link_write_data(sort_link_write_data),
    .edge_enable(port_edge_enable[0]),
    .edge_write(port_edge_write[0]),
    .edge_address(port_edge_address[0]),
    .edge_record(port_edge_record[0]),
    .edge_mask_upper(port_edge_mask_upper[0]),
    .edge_mask_lower(port_edge_mask_lower[0]),
    .table_read_enable(port_table_read_enable[0]),
    .table_read_address(port_table_read_address[0]),
    .table_write_enable(port_table_write_enable[0]),
    .table_write_address(port_table_write_address[0]),
    .table_write_data(port_table_write_data[0]),
    .link_enable(port_link_enable[0]),
    .link_write(port_link_write[0]),
    .link_address(port_link_address[0]),
    .link_write_data(port_link_write_data[0])
  );

  half_port u_port_h1 (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .load_select(load_select[1]),
    .sort_select(sort_select[1]),
    .load_edge_valid(load_edge_valid),
    .load_edge_macro(load_edge_macro),
    .load_edge_address(load_edge_address),
    .load_edge_record(load_edge_record),
    .load_edge_upper(load_edge_upper),
    .load_table_read_enable(load_table_read_enable),
    .load_table_read_address(load_table_read_address),
    .load_table_write_enable(load_table_write_enable),
    .load_table_write_address(load_table_write_address),
    .load_table_write_data(load_table_write_data),
    .load_link_write_enable(load_link_write_enable),
    .load_link_address(load_link_address),
    .load_link_write_data(load_link_write_data),
    .sort_edge_enable(sort_edge_enable),
    .sort_edge_write(sort_edge_write),
    .sort_edge_address(sort_edge_address),
    .sort_edge_record(sort_edge_record),
    .sort_edge_upper(sort_edge_upper),
    .sort_table_read_enable(sort_table_read_enable),
    .sort_table_read_address(sort_table_read_address),
    .sort_link_enable(sort_link_enable),
    .sort_link_write(sort_link_write),
    .sort_link_address(sort_link_address),
    .sort_link_write_data(sort_link_write_data),
    .edge_enable(port_edge_enable[1]),
    .edge_write(port_edge_write[1]),
    .edge_address(port_edge_address[1]),
    .edge_record(port_edge_record[1]),
    .edge_mask_upper(port_edge_mask_upper[1]),
    .edge_mask_lower(port_edge_mask_lower[1]),
    .table_read_enable(port_table_read_enable[1]),
    .table_read_address(port_table_read_address[1]),
    .table_write_enable(port_table_write_enable[1]),
    .table_write_address(port_table_write_address[1]),
    .table_write_data(port_table_write_data[1]),
    .link_enable(port_link_enable[1]),
    .link_write(port_link_write[1]),
    .link_address(port_link_address[1]),
    .link_write_data(port_link_write_data[1])
  );

  // Enable a macro only in a BIST access cycle
  assign bist_edge_select = bist_edge_write | bist_edge_read;
  assign bist_link_select = bist_link_write | bist_link_read;
  assign bist_table_a_select = bist_table_a_write | bist_table_a_read;
  assign bist_table_b_select = bist_table_b_write | bist_table_b_read;

  // Edge buffer, four macros per half
  edge_sram u_edge_h0_m0 (
    .clock(clock),
    .scan_en(scan_en),
    .enable(port_edge_enable[0][0]),
    .write(port_edge_write[0][0]),
    .address(port_edge_address[0][0]),
    .write_data({8'd0, port_edge_record[0][0], 8'd0, port_edge_record[0][0]}),
    .write_mask({{32{port_edge_mask_upper[0][0]}}, {32{port_edge_mask_lower[0][0]}}}),
    .read_data(edge_read_data[0][0]),
    .bist_enable(bist_enable),
    .bist_select(bist_edge_select),
    .bist_write(bist_edge_write),
    .bist_read(bist_edge_read),
    .bist_address(bist_edge_address),
    .bist_data(bist_edge_data),
    .bist_expect(bist_edge_expect),
    .bist_mismatch(bist_edge_mismatch[0])
  );

  edge_sram u_edge_h0_m1 (
    .clock(clock),
    .scan_en(scan_en),
    .enable(port_edge_enable[0][1]),
    .write(port_edge_write[0][1]),
    .address(port_edge_address[0][1]),
    .write_data({8'd0, port_edge_record[0][1], 8'd0, port_edge_record[0][1]}),
    .write_mask({{32{port_edge_mask_upper[0][1]}}, {32{port_edge_mask_lower[0][1]}}}),
    .read_data(edge_read_data[0][1]),
    .bist_enable(bist_enable),
    .bist_select(bist_edge_select),
    .bist_write(bist_edge_write),
    .bist_read(bist_edge_read),
    .bist_address(bist_edge_address),
    .bist_data(bist_edge_data),
    .bist_expect(bist_edge_expect),
    .bist_mismatch(bist_edge_mismatch[1])
  );

  edge_sram u_edge_h0_m2 (
    .clock(clock),
    .scan_en(scan_en),
    .enable(port_edge_enable[0][2]),
    .write(port_edge_write[0][2]),
    .address(port_edge_address[0][2]),
    .write_data({8'd0, port_edge_record[0][2], 8'd0, port_edge_record[0][2]}),
    .write_mask({{32{port_edge_mask_upper[0][2]}}, {32{port_edge_mask_lower[0][2]}}}),
    .read_data(edge_read_data[0][2]),
    .bist_enable(bist_enable),
    .bist_select(bist_edge_select),
    .bist_write(bist_edge_write),
    .bist_read(bist_edge_read),
    .bist_address(bist_edge_address),
    .bist_data(bist_edge_data),
    .bist_expect(bist_edge_expect),
    .bist_mismatch(bist_edge_mismatch[2])
  );

  edge_sram u_edge_h0_m3 (
    .clock(clock),
    .scan_en(scan_en),
    .enable(port_edge_enable[0][3]),
    .write(port_edge_write[0][3]),
    .address(port_edge_address[0][3]),
    .write_data({8'd0, port_edge_record[0][3], 8'd0, port_edge_record[0][3]}),
    .write_mask({{32{port_edge_mask_upper[0][3]}}, {32{port_edge_mask_lower[0][3]}}}),
    .read_data(edge_read_data[0][3]),
    .bist_enable(bist_enable),
    .bist_select(bist_edge_select),
    .bist_write(bist_edge_write),
    .bist_read(bist_edge_read),
    .bist_address(bist_edge_address),
    .bist_data(bist_edge_data),
    .bist_expect(bist_edge_expect),
    .bist_mismatch(bist_edge_mismatch[3])
  );

  edge_sram u_edge_h1_m0 (
    .clock(clock),
    .scan_en(scan_en),
    .enable(port_edge_enable[1][0]),
    .write(port_edge_write[1][0]),
    .address(port_edge_address[1][0]),
    .write_data({8'd0, port_edge_record[1][0], 8'd0, port_edge_record[1][0]}),
    .write_mask({{32{port_edge_mask_upper[1][0]}}, {32{port_edge_mask_lower[1][0]}}}),
    .read_data(edge_read_data[1][0]),
    .bist_enable(bist_enable),
    .bist_select(bist_edge_select),
    .bist_write(bist_edge_write),
    .bist_read(bist_edge_read),
    .bist_address(bist_edge_address),
    .bist_data(bist_edge_data),
    .bist_expect(bist_edge_expect),
    .bist_mismatch(bist_edge_mismatch[4])
  );

  edge_sram u_edge_h1_m1 (
    .clock(clock),
    .scan_en(scan_en),
    .enable(port_edge_enable[1][1]),
    .write(port_edge_write[1][1]),
    .address(port_edge_address[1][1]),
    .write_data({8'd0, port_edge_record[1][1], 8'd0, port_edge_record[1][1]}),
    .write_mask({{32{port_edge_mask_upper[1][1]}}, {32{port_edge_mask_lower[1][1]}}}),
    .read_data(edge_read_data[1][1]),
    .bist_enable(bist_enable),
    .bist_select(bist_edge_select),
    .bist_write(bist_edge_write),
    .bist_read(bist_edge_read),
    .bist_address(bist_edge_address),
    .bist_data(bist_edge_data),
    .bist_expect(bist_edge_expect),
    .bist_mismatch(bist_edge_mismatch[5])
  );

  edge_sram u_edge_h1_m2 (
    .clock(clock),
    .scan_en(scan_en),
    .enable(port_edge_enable[1][2]),
    .write(port_edge_write[1][2]),
    .address(port_edge_address[1][2]),
    .write_data({8'd0, port_edge_record[1][2], 8'd0, port_edge_record[1][2]}),
    .write_mask({{32{port_edge_mask_upper[1][2]}}, {32{port_edge_mask_lower[1][2]}}}),
    .read_data(edge_read_data[1][2]),
    .bist_enable(bist_enable),
    .bist_select(bist_edge_select),
    .bist_write(bist_edge_write),
    .bist_read(bist_edge_read),
    .bist_address(bist_edge_address),
    .bist_data(bist_edge_data),
    .bist_expect(bist_edge_expect),
    .bist_mismatch(bist_edge_mismatch[6])
  );

  edge_sram u_edge_h1_m3 (
    .clock(clock),
    .scan_en(scan_en),
    .enable(port_edge_enable[1][3]),
    .write(port_edge_write[1][3]),
    .address(port_edge_address[1][3]),
    .write_data({8'd0, port_edge_record[1][3], 8'd0, port_edge_record[1][3]}),
    .write_mask({{32{port_edge_mask_upper[1][3]}}, {32{port_edge_mask_lower[1][3]}}}),
    .read_data(edge_read_data[1][3]),
    .bist_enable(bist_enable),
    .bist_select(bist_edge_select),
    .bist_write(bist_edge_write),
    .bist_read(bist_edge_read),
    .bist_address(bist_edge_address),
    .bist_data(bist_edge_data),
    .bist_expect(bist_edge_expect),
    .bist_mismatch(bist_edge_mismatch[7])
  );

  // Bucket tables
  bucket_sram u_bucket_table_h0 (
    .clock(clock),
    .scan_en(scan_en),
    .read_enable(port_table_read_enable[0]),
    .read_address(port_table_read_address[0]),
    .read_data(table_read_data[0]),
    .write_enable(port_table_write_enable[0]),
    .write_address(port_table_write_address[0]),
    .write_data({7'd0, port_table_write_data[0]}),
    .bist_enable(bist_enable),
    .bist_a_select(bist_table_a_select),
    .bist_a_write(bist_table_a_write),
    .bist_a_read(bist_table_a_read),
    .bist_a_address(bist_table_a_address),
    .bist_a_data(bist_table_a_data),
    .bist_a_expect(bist_table_a_expect),
    .bist_a_mismatch(bist_table_a_mismatch[0]),
    .bist_b_select(bist_table_b_select),
    .bist_b_write(bist_table_b_write),
    .bist_b_read(bist_table_b_read),
    .bist_b_address(bist_table_b_address),
    .bist_b_data(bist_table_b_data),
    .bist_b_expect(bist_table_b_expect),
    .bist_b_mismatch(bist_table_b_mismatch[0])
  );

  bucket_sram u_bucket_table_h1 (
    .clock(clock),
    .scan_en(scan_en),
    .read_enable(port_table_read_enable[1]),
    .read_address(port_table_read_address[1]),
    .read_data(table_read_data[1]),
    .write_enable(port_table_write_enable[1]),
    .write_address(port_table_write_address[1]),
    .write_data({7'd0, port_table_write_data[1]}),
    .bist_enable(bist_enable),
    .bist_a_select(bist_table_a_select),
    .bist_a_write(bist_table_a_write),
    .bist_a_read(bist_table_a_read),
    .bist_a_address(bist_table_a_address),
    .bist_a_data(bist_table_a_data),
    .bist_a_expect(bist_table_a_expect),
    .bist_a_mismatch(bist_table_a_mismatch[1]),
    .bist_b_select(bist_table_b_select),
    .bist_b_write(bist_table_b_write),
    .bist_b_read(bist_table_b_read),
    .bist_b_address(bist_table_b_address),
    .bist_b_data(bist_table_b_data),
    .bist_b_expect(bist_table_b_expect),
    .bist_b_mismatch(bist_table_b_mismatch[1])
  );

  // Block links
  link_sram u_link_h0 (
    .clock(clock),
    .scan_en(scan_en),
    .enable(port_link_enable[0]),
    .write(port_link_write[0]),
    .address(port_link_address[0]),
    .write_data({1'b0, port_link_write_data[0]}),
    .read_data(link_read_data[0]),
    .bist_enable(bist_enable),
    .bist_select(bist_link_select),
    .bist_write(bist_link_write),
    .bist_read(bist_link_read),
    .bist_address(bist_link_address),
    .bist_data(bist_link_data),
    .bist_expect(bist_link_expect),
    .bist_mismatch(bist_link_mismatch[0])
  );

  link_sram u_link_h1 (
    .clock(clock),
    .scan_en(scan_en),
    .enable(port_link_enable[1]),
    .write(port_link_write[1]),
    .address(port_link_address[1]),
    .write_data({1'b0, port_link_write_data[1]}),
    .read_data(link_read_data[1]),
    .bist_enable(bist_enable),
    .bist_select(bist_link_select),
    .bist_write(bist_link_write),
    .bist_read(bist_link_read),
    .bist_address(bist_link_address),
    .bist_data(bist_link_data),
    .bist_expect(bist_link_expect),
    .bist_mismatch(bist_link_mismatch[1])
  );

endmodule
