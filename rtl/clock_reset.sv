// Clocks and resets

module clock_reset (
  // Clock and reset pads
  input  logic core_clock,
  input  logic input_bus_clock_pad,
  input  logic output_bus_clock_pad,
  input  logic spi_clock_pad,
  input  logic chip_reset_n,
  input  logic spi_select_n,
  input  logic test_mode,

  // Soft resets from the control register, core domain
  input  logic core_reset,
  input  logic input_reset,
  input  logic output_reset,

  // Domain clocks
  output logic input_bus_clock,
  output logic output_bus_clock,
  output logic spi_clock,

  // Core domain resets and clears
  output logic core_chip_reset_n,
  output logic core_logic_reset_n,
  output logic core_quiet,
  output logic core_input_clear,
  output logic core_output_clear,

  // Bus domain resets and clears
  output logic input_bus_reset_n,
  output logic input_port_clear,
  output logic output_bus_reset_n,
  output logic output_port_clear,

  // SPI resets
  output logic spi_chip_reset_n,
  output logic spi_frame_reset_n
);

  logic core_reset_enabled;
  logic input_reset_enabled;
  logic output_reset_enabled;
  logic core_logic_request_n;
  logic core_logic_reset_held_n;
  logic output_port_clear_seen;

  // Put clk_core on every domain in test mode
  clock_mux u_input_bus_clock_mux (
    .clock_functional(input_bus_clock_pad),
    .clock_test(core_clock),
    .select_test(test_mode),
    .clock_out(input_bus_clock)
  );

  clock_mux u_output_bus_clock_mux (
    .clock_functional(output_bus_clock_pad),
    .clock_test(core_clock),
    .select_test(test_mode),
    .clock_out(output_bus_clock)
  );

  clock_mux u_spi_clock_mux (
    .clock_functional(spi_clock_pad),
    .clock_test(core_clock),
    .select_test(test_mode),
    .clock_out(spi_clock)
  );

  // Hold the soft resets off in test mode
  assign core_reset_enabled = core_reset && !test_mode;
  assign input_reset_enabled = input_reset && !test_mode;
  assign output_reset_enabled = output_reset && !test_mode;

  // Synchronize the chip reset in the core domain
  reset_synchronizer u_core_chip_reset (
    .clock(core_clock),
    .reset_in_n(chip_reset_n),
    .test_mode(test_mode),
    .reset_out_n(core_chip_reset_n)
  );

  // Assert the core reset on clock edges
  // The request flop falls one edge before the core logic reset, and core_quiet
  // holds the core's outputs to the ports and the register bank from that edge.
  // Flops on other resets therefore never sample a core register while the
  // reset clears it. On release core_quiet falls one edge before the reset, while
  // the core logic is still held at its reset values.
  always_ff @(posedge core_clock or negedge core_chip_reset_n) begin
    if (!core_chip_reset_n) begin
      core_logic_request_n <= 1'b0;
      core_logic_reset_held_n <= 1'b0;
    end else begin
      core_logic_request_n <= !core_reset_enabled;
      core_logic_reset_held_n <= core_logic_request_n;
    end
  end

  assign core_logic_reset_n = test_mode ? chip_reset_n : core_logic_reset_held_n;
  assign core_quiet = !core_logic_request_n && !test_mode;

  // Clear the core sides of the port FIFOs
  // The output side stays clear until the bus side has left its clear, so that
  // no word that the core writes after the release is drained.
  assign core_input_clear = input_reset_enabled;

  synchronizer u_output_clear_return (
    .clock(core_clock),
    .reset_n(core_chip_reset_n),
    .data_in(output_port_clear),
    .data_out(output_port_clear_seen)
  );

  assign core_output_clear = output_reset_enabled || output_port_clear_seen;

  // Synchronize the input bus reset and clear
  reset_synchronizer u_input_bus_reset (
    .clock(input_bus_clock),
    .reset_in_n(chip_reset_n),
    .test_mode(test_mode),
    .reset_out_n(input_bus_reset_n)
  );

  synchronizer u_input_clear_sync (
    .clock(input_bus_clock),
    .reset_n(input_bus_reset_n),
    .data_in(input_reset_enabled),
    .data_out(input_port_clear)
  );

  // Synchronize the output bus reset and clear
  reset_synchronizer u_output_bus_reset (
    .clock(output_bus_clock),
    .reset_in_n(chip_reset_n),
    .test_mode(test_mode),
    .reset_out_n(output_bus_reset_n)
  );

  synchronizer u_output_clear_sync (
    .clock(output_bus_clock),
    .reset_n(output_bus_reset_n),
    .data_in(output_reset_enabled),
    .data_out(output_port_clear)
  );

  // Reset the SPI slave directly
  // The SPI clock runs only during a frame, so a synchronizer would release
  // the slave too late for the first access after reset. The frame reset holds
  // only spi_miso low while spi_cs_n is high, and nothing on the chip samples it.
  assign spi_chip_reset_n = chip_reset_n;
  assign spi_frame_reset_n = chip_reset_n && (!spi_select_n || test_mode);

endmodule
