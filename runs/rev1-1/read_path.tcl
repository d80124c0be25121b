# Read data bit 0 into the SPI shift register
# Run from the repository root with BUILD_DIR set to a final build folder and
# CORNER to slow or fast, with flow/config.mk's variables in the environment.

source $::env(PROJECT_ROOT)/scripts/load_final.tcl
load_final $::env(CORNER) func

# Report setup and hold through the shift register's load gate
foreach delay {max min} {
  report_checks -path_delay $delay -through [get_pins u_core/_745_/A1] -format full_clock_expanded -digits 3
}
