# Register bank fault for the unit benches
# Let BIST_DONE raise irq after rst_n as well as the two overflows, so that
# IRQ_ENABLE reads 0x0007 after reset where the interface gives 0x0003.
s/(localparam logic \[5:0\] IRQ_ENABLE_RESET = )6'h03;/\16'h07;/
