// Band rotator core

module rotator_core (
  input  logic        clk_core,
  input  logic        rst_n,

  // Input bus
  input  logic        ib_clk,
  input  logic [15:0] ib_data,
  input  logic        ib_valid,
  input  logic        ib_eor,
  output logic        ib_credit,

  // Output bus
  input  logic        ob_clk_src,
  output logic        ob_clk,
  output logic [15:0] ob_data,
  output logic        ob_valid,
  output logic        ob_eoc,
  input  logic        ob_credit,

  // Register port
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,

  // Test
  input  logic        test_mode,
  input  logic        scan_en
);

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
  logic        core_reset;
  logic        input_reset;
  logic        output_reset;

  // Register access
  logic [6:0]  read_address;
  logic [15:0] read_data;
  logic        frame_epoch;
  logic        epoch_seen;
  logic        write_request;
  logic [6:0]  write_address;
  logic [15:0] write_data;

  // Input words
  logic        word_valid;
  logic        word_ready;
  logic [15:0] word_data;
  logic        word_record;
  logic        word_eor;

  // Band control
  logic        band_start;
  logic [10:0] band_rows;
  logic [14:0] band_width;
  logic        load_busy;
  logic        sort_busy;
  logic        line_busy;
  logic        band_overflow;
  logic        width_error;
  logic        list_overflow;
  logic        band_end;
  logic        band_done;

  // Sweep items
  logic        item_valid;
  logic        item_ready;
  logic        item_end;
  logic        item_skip;
  logic [9:0]  item_row;
  logic [13:0] item_column;
  logic [10:0] item_rows;
  logic [14:0] item_width;

  // Line words
  logic        line_valid;
  logic        line_ready;
  logic [31:0] line_data;
  logic        line_end;
  logic        line_single;

  // Memory BIST
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [11:0] bist_pass;
  logic [11:0] bist_fail;
  logic        bist_enable;
  logic [10:0] bist_edge_address;
  logic        bist_edge_write;
  logic        bist_edge_read;
  logic        bist_edge_data;
  logic        bist_edge_expect;
  logic [7:0]  bist_edge_mismatch;
  logic [9:0]  bist_link_address;
  logic        bist_link_write;
  logic        bist_link_read;
  logic        bist_link_data;
  logic        bist_link_expect;
  logic [1:0]  bist_link_mismatch;
  logic [7:0]  bist_table_a_address;
  logic        bist_table_a_write;
  logic        bist_table_a_read;
  logic        bist_table_a_data;
  logic        bist_table_a_expect;
  logic [1:0]  bist_table_a_mismatch;
  logic [7:0]  bist_table_b_address;
  logic        bist_table_b_write;
  logic        bist_table_b_read;
  logic        bist_table_b_data;
  logic        bist_table_b_expect;
  logic [1:0]  bist_table_b_mismatch;

  // Clocks and resets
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

  // Forward the output bus clock with its data, inverted
  // The bus launches on the rising edge of ob_clk_src and the receiver
  // captures on the rising edge of ob_clk, half a period later. The half period
  // does not change with the corner, while the pad and cell delays do (Band
  // rotator specification, section Output bus window).
  assign ob_clk = ~output_bus_clock;

  // Input bus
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

  // Output bus
  output_port u_output_port (
    .scan_en(scan_en),
    .core_clock(clk_core),
    .core_reset_n(core_chip_reset_n),
    .core_clear(core_output_clear),
    .line_valid(line_valid && !core_quiet),
    .line_ready(line_ready),
    .line_data(line_data),
    .line_end(line_end),
    .line_single(line_single),
    .bus_clock(output_bus_clock),
    .bus_reset_n(output_bus_reset_n),
    .bus_clear(output_port_clear),
    .bus_credit(ob_credit),
    .bus_data(ob_data),
    .bus_valid(ob_valid),
    .bus_end_of_column(ob_eoc)
  );

  // Register port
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

  register_bank u_register_bank (
    .clock(clk_core),
    .reset_n(core_chip_reset_n),
    .scan_en(scan_en),
    .spi_select_n(spi_cs_n),
    .frame_epoch(frame_epoch),
    .epoch_seen(epoch_seen),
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
    .load_busy(load_busy && !core_quiet),
    .sort_busy(sort_busy && !core_quiet),
    .line_busy(line_busy && !core_quiet),
    .band_overflow(band_overflow && !core_quiet),
    .width_error(width_error && !core_quiet),
    .list_overflow(list_overflow && !core_quiet),
    .band_end(band_end && !core_quiet),
    .band_done(band_done && !core_quiet),
    .bist_start(bist_start),
    .bist_busy(bist_busy && !core_quiet),
    .bist_done(bist_done && !core_quiet),
    .bist_pass(bist_pass & {12{!core_quiet}}),
    .bist_fail(bist_fail & {12{!core_quiet}}),
    .irq(irq)
  );

  // Memory BIST
  memory_bist u_memory_bist (
    .clock(clk_core),
    .reset_n(core_logic_reset_n),
    .scan_en(scan_en),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .pass(bist_pass),
    .fail(bist_fail),
    .bist_enable(bist_enable),
    .edge_address(bist_edge_address),
    .edge_write(bist_edge_write),
    .edge_read(bist_edge_read),
    .edge_data(bist_edge_data),
    .edge_expect(bist_edge_expect),
    .edge_mismatch(bist_edge_mismatch),
    .link_address(bist_link_address),
    .link_write(bist_link_write),
    .link_read(bist_link_read),
    .link_data(bist_link_data),
    .link_expect(bist_link_expect),
    .link_mismatch(bist_link_mismatch),
    .table_a_address(bist_table_a_address),
    .table_a_write(bist_table_a_write),
    .table_a_read(bist_table_a_read),
    .table_a_data(bist_table_a_data),
    .table_a_expect(bist_table_a_expect),
    .table_a_mismatch(bist_table_a_mismatch),
    .table_b_address(bist_table_b_address),
    .table_b_write(bist_table_b_write),
    .table_b_read(bist_table_b_read),
    .table_b_data(bist_table_b_data),
    .table_b_expect(bist_table_b_expect),
    .table_b_mismatch(bist_table_b_mismatch)
  );

  // Record builder, bucket and merge passes, edge buffer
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
    .bist_enable(bist_enable),
    .bist_edge_address(bist_edge_address),
    .bist_edge_write(bist_edge_write),
    .bist_edge_read(bist_edge_read),
    .bist_edge_data(bist_edge_data),
    .bist_edge_expect(bist_edge_expect),
    .bist_edge_mismatch(bist_edge_mismatch),
    .bist_link_address(bist_link_address),
    .bist_link_write(bist_link_write),
    .bist_link_read(bist_link_read),
    .bist_link_data(bist_link_data),
    .bist_link_expect(bist_link_expect),
    .bist_link_mismatch(bist_link_mismatch),
    .bist_table_a_address(bist_table_a_address),
    .bist_table_a_write(bist_table_a_write),
    .bist_table_a_read(bist_table_a_read),
    .bist_table_a_data(bist_table_a_data),
    .bist_table_a_expect(bist_table_a_expect),
    .bist_table_b_address(bist_table_b_address),
    .bist_table_b_write(bist_table_b_write),
    .bist_table_b_read(bist_table_b_read),
    .bist_table_b_data(bist_table_b_data),
    .bist_table_b_expect(bist_table_b_expect),
    .bist_table_a_mismatch(bist_table_a_mismatch),
    .bist_table_b_mismatch(bist_table_b_mismatch)
  );

  // Sweep and parity fill
  sweep u_sweep (
    .clock(clk_core),
    .reset_n(core_logic_reset_n),
    .scan_en(scan_en),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item_end(item_end),
    .item_skip(item_skip),
    .item_row(item_row),
    .item_column(item_column),
    .item_rows(item_rows),
    .item_width(item_width),
    .line_valid(line_valid),
    .line_ready(line_ready),
    .line_data(line_data),
    .line_end(line_end),
    .line_single(line_single),
    .list_overflow(list_overflow),
    .band_end(band_end),
    .band_done(band_done),
    .line_busy(line_busy)
  );

endmodule
