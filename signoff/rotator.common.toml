# Band rotator sign-off, common part

# Every configuration that includes this part names its own limits, modes,
# design description, build folder and files. An included value cannot be set
# again, and the first clock entry that matches a mode binds, so the limits and
# the core clock's mode variables of one grade must not reach another.
patience = 4

# Corners, with the pads' Liberty beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memories
# Every view comes from the kit's SRAM folder. The flow platform's Liberty for
# the 2048x64 and 1024x16 macros gives the read-data pins a maximum
# capacitance of 6.4e-14 pF, where the kit's gives 0.064 pF, and the
# platform does not carry the two-port macro at all.
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_2048x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x16_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_1024x16_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_fast_1p32V_m55C.lib" }

# Tester pins in the shift mode
# The requirements give the shift rate alone, so the tester's timing is this
# project's: every input changes 10 to 20 ns after the shift clock's edge at
# the pins, and every output is strobed 20 ns before the next edge.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [10.0, 20.0]
output_ns = [0.0, 20.0]

# Board loads on the output pads
[[timing.macro_pin]]
name = ["u_pad_ib_credit/pad", "u_pad_ob_clk/pad", "u_pad_ob_valid/pad", "u_pad_ob_eoc/pad",
        "u_pad_spi_miso/pad", "u_pad_irq/pad", "g_ob_data*u_pad/pad"]
reason = "The board loads every output with 10 pF, above the output pad's Liberty limit of 2.1 pF but within its delay tables, as the Band rotator specification (section Output bus window) and the Band rotator design review (finding R14) state."

# Crossings
# In test mode every reset net follows rst_n, so this entry comes first there.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In test mode every reset net follows rst_n directly, and the tester holds it high while it shifts."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["*u_spi_slave*"]
reason = "The SPI slave takes rst_n directly, because spi_sclk runs only during a frame, and no frame starts until rst_n has risen."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "The chip reset asserts at once and is released through a two-flop reset synchronizer in each clocked domain."

[[crossing]]
scheme = "synchroniser"
from = ["*u_input_port*u_fifo*write_gray", "*u_input_port*u_fifo*read_gray",
        "*u_output_port*u_fifo*write_gray", "*u_output_port*u_fifo*read_gray",
        "*u_fifo*write_binary", "*u_fifo*read_binary"]
reason = "Gray-coded FIFO pointers, which change one bit for each word. The top bit of a Gray pointer equals that of its binary count, so synthesis keeps one register for both, named after the count."

[[crossing]]
scheme = "qualified"
from = ["*u_input_port*u_fifo*storage*", "*u_output_port*u_fifo*storage*"]
reason = "A FIFO word is read only after the synchronized write pointer shows that it was written."

[[crossing]]
scheme = "synchroniser"
from = ["ob_credit"]
reason = "The receiver toggles ob_credit once for every four beats and holds each level at least 30 ns."

[[crossing]]
scheme = "synchroniser"
from = ["*u_spi_slave*write_request"]
reason = "Toggle hand-off of a complete SPI write to the core."

[[crossing]]
scheme = "qualified"
from = ["*u_spi_slave*write_address", "*u_spi_slave*write_data"]
reason = "The write address and data are held from the toggle until the next frame, and the core takes them when the synchronized toggle changes."

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["*u_select_sync*"]
reason = "The core synchronizes the select to take its read snapshot when a frame starts."

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["*u_spi_slave*"]
reason = "The SPI clock samples spi_cs_n on each rising edge like spi_mosi, and its input delays time it against spi_sclk. It falls at least 30 ns before the first edge of a frame and rises no earlier than the last. The select also holds spi_miso low between frames, and nothing on the chip samples spi_miso."

[[crossing]]
scheme = "other"
from = ["*u_register_bank*frame_epoch"]
to = ["*u_spi_slave*"]
reason = "The core toggles the frame epoch four to six core cycles after spi_cs_n rises, and only when the SPI slave has taken its present value. spi_cs_n then stays high for at least 100 ns and falls at least 30 ns before the next frame's first edge, so no spi_sclk edge comes while the epoch changes."

[[crossing]]
scheme = "synchroniser"
from = ["*u_spi_slave*epoch_seen"]
to = ["*u_epoch_sync*"]
reason = "The SPI slave's copy of the frame epoch reaches the core through a two-flop synchronizer. The core judges it two cycles after it sees spi_cs_n rise, so the copy shows every edge of the frame even when its synchronizer takes a cycle longer than the select's."

[[crossing]]
scheme = "other"
from = ["*u_register_bank*"]
to = ["*u_spi_slave*"]
reason = "SPI read. The core copies its changing registers into a snapshot within four core cycles of the select falling, and the settings change only by SPI writes, which land before the next frame. The SPI slave loads the value at the ninth spi_sclk edge, at least 400 ns after the select falls."

[[crossing]]
scheme = "synchroniser"
from = ["*input_reset", "*output_reset"]
reason = "The soft resets of the input and output ports are core register bits that reach each bus domain only through a two-flop synchronizer, whose output clears the port's bus side on clock edges."

[[crossing]]
scheme = "synchroniser"
from = ["*u_output_clear_sync*"]
to = ["*u_output_clear_return*"]
reason = "The output port's bus-side clear returns to the core through a two-flop synchronizer, which keeps the core side clear until the bus side has left its clear."

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "The tester holds test_mode and scan_en for a whole test, and both are low in functional use."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "The flow replaces the flops by scan flops and stitches the chains after synthesis. In functional use scan_en and test_mode are held low."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches (sg13g2_dllrq_1, reset tied high) where a scan chain passes from one clock tree to another, as the Band rotator integration notes describe under Scan."
