# Output port fault for the unit benches
# Leave send running while the bus side is cleared, so that the port keeps
# sending beats from the FIFO that it is emptying.
s/(assign send = !entry_empty && credit_count != '0) && !bus_clear;/\1;/
