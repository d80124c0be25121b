# Scan shift mode

# Shift clock
# Test mode puts clk_core on every domain through the clock muxes, so it is the
# only clock. The tester shifts at 25 MHz.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Select the shift path
# Test mode selects clk_core on every domain and holds the soft resets off.
set_case_analysis 1 [get_ports test_mode]
# Scan enable selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

# Board drivers and loads
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# Forwarded clock
# In test mode the output bus clock mux also puts clk_core, inverted, on ob_clk.
create_generated_clock -name ob_clk -source [get_ports clk_core] -divide_by 1 -invert [get_ports ob_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ob_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ob_clk]

# Tester pins
# The chains enter on ib_data[7:0] and leave on ob_data[7:0]. The tester
# drives every input 10 to 20 ns after the clock edge at the pins and strobes
# every output 20 ns before the next edge.
set tester_inputs [get_ports {ib_data[*] ib_valid ib_eor ob_credit spi_mosi spi_cs_n}]
set_input_delay -clock clk_core -max 20.0 $tester_inputs
set_input_delay -clock clk_core -min 10.0 $tester_inputs

set tester_outputs [get_ports {ob_data[*] ob_valid ob_eoc ib_credit spi_miso irq}]
set_output_delay -clock clk_core -max 20.0 $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs

# Chip reset
# In test mode rst_n drives every reset net directly. The tester holds it
# high while it shifts, so the release is bounded for delay alone.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
