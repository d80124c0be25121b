==============================
Band rotator integration notes
==============================

The band rotator is a stand-alone chip in IHP SG13G2 with a ring of 80 pads. It
takes a band's run boundaries on a 16-bit input bus and returns the band turned
through 90 degrees on a 16-bit output bus, under control of an SPI register port.
These notes give what you need to bond it into its package, to connect its
supplies and clocks on the board, and to test it with the memory BIST and scan.
The pins' behaviour and timing are specified in the Band rotator interface, and
the floorplan and pad ring geometry in the Band rotator specification.


Pad ring
========

Every pad is an 80 by 180 µm cell of the kit's I/O library, with
``sg13g2_Corner`` cells at the corners and I/O fillers between the pads. Every
input uses ``sg13g2_IOPadIn`` and every output ``sg13g2_IOPadOut16mA``. The
south edge holds both buses and sets the die width. Its pads are packed, while
the pads of the other three edges are spread evenly along their edges.

The previous part's board order for the south edge was not given to this design.
The order below is this design's own, chosen so that each bus keeps its pads
together with its forwarded clock beside the middle supply pair of the bus. It
must be checked against the board before the pad list is released.

The tables give the pads of each edge in order, numbered from 1 in the direction
that each table names.

.. list-table:: South edge, west to east
   :header-rows: 1
   :widths: 8 32 30 30

   * - Place
     - Instance
     - Cell
     - Port or net
   * - 1
     - ``u_pad_iovdd_south_0``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``, I/O supply
   * - 2
     - ``u_pad_iovss_south_0``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``, I/O ground
   * - 3
     - ``u_pad_ib_credit``
     - ``sg13g2_IOPadOut16mA``
     - ``ib_credit``, output
   * - 4
     - ``u_pad_ib_eor``
     - ``sg13g2_IOPadIn``
     - ``ib_eor``, input
   * - 5
     - ``u_pad_ib_valid``
     - ``sg13g2_IOPadIn``
     - ``ib_valid``, input
   * - 6
     - ``g_ib_data[15].u_pad``
     - ``sg13g2_IOPadIn``
     - ``ib_data[15]``, input
   * - 7
     - ``g_ib_data[14].u_pad``
     - ``sg13g2_IOPadIn``
     - ``ib_data[14]``, input
   * - 8
     - ``g_ib_data[13].u_pad``
     - ``sg13g2_IOPadIn``
     - ``ib_data[13]``, input
   * - 9
     - ``g_ib_data[12].u_pad``
     - ``sg13g2_IOPadIn``
     - ``ib_data[12]``, input
   * - 10
     - ``g_ib_data[11].u_pad``
     - ``sg13g2_IOPadIn``
     - ``ib_data[11]``, input
   * - 11
     - ``g_ib_data[10].u_pad``
     - ``sg13g2_IOPadIn``
     - ``ib_data[10]``, input
   * - 12
     - ``u_pad_ib_clk``
     - ``sg13g2_IOPadIn``
     - ``ib_clk``, input
   * - 13
     - ``u_pad_iovdd_south_1``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``, I/O supply
   * - 14
     - ``u_pad_iovss_south_1``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``, I/O ground
   * - 15
     - ``g_ib_data[9].u_pad``
     - ``sg13g2_IOPadIn``
     - ``ib_data[9]``, input
   * - 16
     - ``g_ib_data[8].u_pad``
     - ``sg13g2_IOPadIn``
     - ``ib_data[8]``, input
   * - 17
     - ``g_ib_data[7].u_pad``
     - ``sg13g2_IOPadIn``
     - ``ib_data[7]``, input
   * - 18
     - ``g_ib_data[6].u_pad``
     - ``sg13g2_IOPadIn``
     - ``ib_data[6]``, input
   * - 19
     - ``g_ib_data[5].u_pad``
     - ``sg13g2_IOPadIn``
     - ``ib_data[5]``, input
   * - 20
     - ``g_ib_data[4].u_pad``
     - ``sg13g2_IOPadIn``
     - ``ib_data[4]``, input
   * - 21
     - ``g_ib_data[3].u_pad``
     - ``sg13g2_IOPadIn``
     - ``ib_data[3]``, input
   * - 22
     - ``g_ib_data[2].u_pad``
     - ``sg13g2_IOPadIn``
     - ``ib_data[2]``, input
   * - 23
     - ``g_ib_data[1].u_pad``
     - ``sg13g2_IOPadIn``
     - ``ib_data[1]``, input
   * - 24
     - ``g_ib_data[0].u_pad``
     - ``sg13g2_IOPadIn``
     - ``ib_data[0]``, input
   * - 25
     - ``u_pad_iovdd_south_2``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``, I/O supply
   * - 26
     - ``u_pad_iovss_south_2``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``, I/O ground
   * - 27
     - ``g_ob_data[0].u_pad``
     - ``sg13g2_IOPadOut16mA``
     - ``ob_data[0]``, output
   * - 28
     - ``g_ob_data[1].u_pad``
     - ``sg13g2_IOPadOut16mA``
     - ``ob_data[1]``, output
   * - 29
     - ``g_ob_data[2].u_pad``
     - ``sg13g2_IOPadOut16mA``
     - ``ob_data[2]``, output
   * - 30
     - ``g_ob_data[3].u_pad``
     - ``sg13g2_IOPadOut16mA``
     - ``ob_data[3]``, output
   * - 31
     - ``g_ob_data[4].u_pad``
     - ``sg13g2_IOPadOut16mA``
     - ``ob_data[4]``, output
   * - 32
     - ``g_ob_data[5].u_pad``
     - ``sg13g2_IOPadOut16mA``
     - ``ob_data[5]``, output
   * - 33
     - ``g_ob_data[6].u_pad``
     - ``sg13g2_IOPadOut16mA``
     - ``ob_data[6]``, output
   * - 34
     - ``g_ob_data[7].u_pad``
     - ``sg13g2_IOPadOut16mA``
     - ``ob_data[7]``, output
   * - 35
     - ``g_ob_data[8].u_pad``
     - ``sg13g2_IOPadOut16mA``
     - ``ob_data[8]``, output
   * - 36
     - ``g_ob_data[9].u_pad``
     - ``sg13g2_IOPadOut16mA``
     - ``ob_data[9]``, output
   * - 37
     - ``u_pad_iovdd_south_3``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``, I/O supply
   * - 38
     - ``u_pad_iovss_south_3``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``, I/O ground
   * - 39
     - ``u_pad_ob_clk``
     - ``sg13g2_IOPadOut16mA``
     - ``ob_clk``, output
   * - 40
     - ``g_ob_data[10].u_pad``
     - ``sg13g2_IOPadOut16mA``
     - ``ob_data[10]``, output
   * - 41
     - ``g_ob_data[11].u_pad``
     - ``sg13g2_IOPadOut16mA``
     - ``ob_data[11]``, output
   * - 42
     - ``g_ob_data[12].u_pad``
     - ``sg13g2_IOPadOut16mA``
     - ``ob_data[12]``, output
   * - 43
     - ``g_ob_data[13].u_pad``
     - ``sg13g2_IOPadOut16mA``
     - ``ob_data[13]``, output
   * - 44
     - ``g_ob_data[14].u_pad``
     - ``sg13g2_IOPadOut16mA``
     - ``ob_data[14]``, output
   * - 45
     - ``g_ob_data[15].u_pad``
     - ``sg13g2_IOPadOut16mA``
     - ``ob_data[15]``, output
   * - 46
     - ``u_pad_ob_valid``
     - ``sg13g2_IOPadOut16mA``
     - ``ob_valid``, output
   * - 47
     - ``u_pad_ob_eoc``
     - ``sg13g2_IOPadOut16mA``
     - ``ob_eoc``, output
   * - 48
     - ``u_pad_ob_credit``
     - ``sg13g2_IOPadIn``
     - ``ob_credit``, input
   * - 49
     - ``u_pad_iovdd_south_4``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``, I/O supply
   * - 50
     - ``u_pad_iovss_south_4``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``, I/O ground

.. list-table:: West edge, south to north
   :header-rows: 1
   :widths: 8 32 30 30

   * - Place
     - Instance
     - Cell
     - Port or net
   * - 1
     - ``u_pad_spi_sclk``
     - ``sg13g2_IOPadIn``
     - ``spi_sclk``, input
   * - 2
     - ``u_pad_spi_cs_n``
     - ``sg13g2_IOPadIn``
     - ``spi_cs_n``, input
   * - 3
     - ``u_pad_spi_mosi``
     - ``sg13g2_IOPadIn``
     - ``spi_mosi``, input
   * - 4
     - ``u_pad_spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - ``spi_miso``, output
   * - 5
     - ``u_pad_rst_n``
     - ``sg13g2_IOPadIn``
     - ``rst_n``, input
   * - 6
     - ``u_pad_test_mode``
     - ``sg13g2_IOPadIn``
     - ``test_mode``, input
   * - 7
     - ``u_pad_scan_en``
     - ``sg13g2_IOPadIn``
     - ``scan_en``, input
   * - 8
     - ``u_pad_vdd_west_0``
     - ``sg13g2_IOPadVdd``
     - ``VDD``, core supply
   * - 9
     - ``u_pad_vss_west_0``
     - ``sg13g2_IOPadVss``
     - ``VSS``, core ground
   * - 10
     - ``u_pad_vdd_west_1``
     - ``sg13g2_IOPadVdd``
     - ``VDD``, core supply
   * - 11
     - ``u_pad_vss_west_1``
     - ``sg13g2_IOPadVss``
     - ``VSS``, core ground
   * - 12
     - ``u_pad_iovdd_west``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``, I/O supply
   * - 13
     - ``u_pad_iovss_west``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``, I/O ground

.. list-table:: North edge, west to east
   :header-rows: 1
   :widths: 8 32 30 30

   * - Place
     - Instance
     - Cell
     - Port or net
   * - 1
     - ``u_pad_vdd_north_0``
     - ``sg13g2_IOPadVdd``
     - ``VDD``, core supply
   * - 2
     - ``u_pad_vss_north_0``
     - ``sg13g2_IOPadVss``
     - ``VSS``, core ground
   * - 3
     - ``u_pad_vdd_north_1``
     - ``sg13g2_IOPadVdd``
     - ``VDD``, core supply
   * - 4
     - ``u_pad_vss_north_1``
     - ``sg13g2_IOPadVss``
     - ``VSS``, core ground
   * - 5
     - ``u_pad_clk_core``
     - ``sg13g2_IOPadIn``
     - ``clk_core``, input
   * - 6
     - ``u_pad_vdd_north_2``
     - ``sg13g2_IOPadVdd``
     - ``VDD``, core supply
   * - 7
     - ``u_pad_vss_north_2``
     - ``sg13g2_IOPadVss``
     - ``VSS``, core ground
   * - 8
     - ``u_pad_vdd_north_3``
     - ``sg13g2_IOPadVdd``
     - ``VDD``, core supply
   * - 9
     - ``u_pad_vss_north_3``
     - ``sg13g2_IOPadVss``
     - ``VSS``, core ground

.. list-table:: East edge, south to north
   :header-rows: 1
   :widths: 8 32 30 30

   * - Place
     - Instance
     - Cell
     - Port or net
   * - 1
     - ``u_pad_ob_clk_src``
     - ``sg13g2_IOPadIn``
     - ``ob_clk_src``, input
   * - 2
     - ``u_pad_irq``
     - ``sg13g2_IOPadOut16mA``
     - ``irq``, output
   * - 3
     - ``u_pad_vdd_east_0``
     - ``sg13g2_IOPadVdd``
     - ``VDD``, core supply
   * - 4
     - ``u_pad_vss_east_0``
     - ``sg13g2_IOPadVss``
     - ``VSS``, core ground
   * - 5
     - ``u_pad_vdd_east_1``
     - ``sg13g2_IOPadVdd``
     - ``VDD``, core supply
   * - 6
     - ``u_pad_vss_east_1``
     - ``sg13g2_IOPadVss``
     - ``VSS``, core ground
   * - 7
     - ``u_pad_iovdd_east``
     - ``sg13g2_IOPadIOVdd``
     - ``IOVDD``, I/O supply
   * - 8
     - ``u_pad_iovss_east``
     - ``sg13g2_IOPadIOVss``
     - ``IOVSS``, I/O ground

The chip has 50 signal pads, eight core supply pairs and seven I/O supply pairs.
``ib_data[7:0]`` are also the scan inputs and ``ob_data[7:0]`` the scan outputs.


Bond plan
=========

Each of the 80 I/O cells carries one bond pad of 70 by 70 µm, placed outside the
cell towards the die edge. The pad ring sits 140 µm inside the die edge, which
leaves 70 µm for the bond pad and 70 µm for the seal ring offset. Corner cells
and fillers have no bond pad.

The chip goes into the previous part's 80-ball wire-bond BGA, so there is one
ball for each bond pad. Which pad is bonded to which ball is not assigned yet.
The assignment must follow the pad order above once that order has been checked
against the board.


Supplies
========

.. list-table:: Supply nets
   :header-rows: 1
   :widths: 14 16 16 54

   * - Net
     - Nominal
     - Timing corners
     - Pads
   * - ``VDD``
     - 1.2 V
     - 1.08 V and 1.32 V
     - Eight ``sg13g2_IOPadVdd``: two west, four north, two east
   * - ``VSS``
     - 0 V
     -
     - Eight ``sg13g2_IOPadVss``, each beside its ``VDD`` pad
   * - ``IOVDD``
     - 3.3 V
     - 3.0 V and 3.6 V
     - Seven ``sg13g2_IOPadIOVdd``: five south, one west, one east
   * - ``IOVSS``
     - 0 V
     -
     - Seven ``sg13g2_IOPadIOVss``, each beside its ``IOVDD`` pad

``VDD`` feeds the core logic and the SRAM macros through the core ring and grid,
and it enters only through the eight core supply pairs. ``IOVDD`` feeds the pad
drivers and receivers through the pad ring. Five of the seven I/O pairs sit in
the south row among the 40 bus pads. Connect every supply pad. The static IR
drop of the core grid is budgeted with all eight core pairs connected, as the
Band rotator specification describes under Power grid.


Clocks and reset
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 10 44 30

   * - Clock
     - Pad
     - Source
     - Frequency
   * - ``clk_core``
     - North
     - The board, or the tester in scan test
     - 85 MHz, or up to 25 MHz in scan shift
   * - ``ib_clk``
     - South
     - The input bus sender, forwarded with its data, free running
     - 100 MHz
   * - ``ob_clk_src``
     - East
     - A board source for the output bus, free running
     - 100 MHz
   * - ``ob_clk``
     - South, output
     - The chip, a copy of ``ob_clk_src`` forwarded with the output data
     - 100 MHz
   * - ``spi_sclk``
     - West
     - The SPI host, running only during a frame and idle low
     - Up to 20 MHz

The four input clocks are asynchronous to one another, and no phase relation
between them is needed. Keep ``clk_core``, ``ib_clk`` and ``ob_clk_src`` running
while ``rst_n`` is released, because each domain's reset is released through a
synchronizer on its own clock. ``rst_n`` (west) must be low for at least 100 ns.
When each port accepts its first transfer after ``rst_n`` is given in the Band
rotator interface, section Resets.


Hand-off views
==============

.. list-table:: Views for chip integration
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Content
     - State
   * - GDS
     - Layout of the whole chip with the pad ring, bond pads, seal ring and fill
     - ``build/rotator/final.gds`` from ``make gds`` (run final-3); DRC clean
       with the main and density rules and LVS clean (run signoff-4)
   * - LEF
     - Abstract of the chip with its bond pads
     - Not made yet
   * - Liberty
     - Timing model of the chip at its ports, at each corner
     - Not made yet
   * - Netlist
     - Verilog netlist of the routed design, with the scan chains and the pads
     - ``build/rotator/final.v``, and ``final_power.v`` with supply pins, from
       ``make final``
   * - SPEF
     - Parasitics extracted from the routed design, at each corner
     - ``build/rotator/final_slow.spef`` and ``final_fast.spef`` from ``make
       final``, the kit's nominal extraction with its capacitance scaled by
       1.12 and 0.88, as sign-off scales it
   * - SDC
     - Constraints of each mode, ``func``, ``bist`` and ``shift``
     - ``constraints/func.sdc``, ``bist.sdc`` and ``shift.sdc``, as sign-off
       reads them

The GDS, netlist and SPEF are written from the routed design, which is not yet
signed off: the open items are listed in ``signoff/pending``. The LEF and
Liberty views of the chip are not written by the flow.


Memory BIST
===========

The memory BIST tests all 12 SRAM macros at once in normal operation, at the
core clock. You run it over the SPI port, with ``test_mode`` low, ``CORE_RESET``
at 0 and no band in the chip. A write frame is the command byte (the address,
with bit 7 at 0) followed by 16 data bits. A read frame is the command byte with
bit 7 at 1, after which the chip returns the 16 data bits on ``spi_miso`` after
one turnaround bit. Frames are given in hexadecimal, most significant byte
first.

.. list-table:: BIST procedure
   :header-rows: 1
   :widths: 6 30 22 42

   * - Step
     - Access
     - Bytes on ``spi_mosi``
     - Purpose
   * - 1
     - Read ``STATUS`` (0x05)
     - 85
     - ``LOAD_BUSY``, ``SORT_BUSY`` and ``BIST_BUSY`` must read 0
   * - 2
     - Write 0x003F to ``FLAGS`` (0x06)
     - 06 00 3F
     - Clears old flags
   * - 3
     - Write 0x0018 to ``IRQ_ENABLE`` (0x07)
     - 07 00 18
     - Lets ``BIST_DONE`` and ``START_ERROR`` raise ``irq``
   * - 4
     - Write 0x0002 to ``COMMAND`` (0x04)
     - 04 00 02
     - ``BIST_START``
   * - 5
     - Wait for ``irq``
     -
     - The BIST ends within the time given in the Band rotator interface,
       section Interrupt and status, about 353 µs at 85 MHz
   * - 6
     - Read ``FLAGS`` (0x06)
     - 86
     - ``BIST_DONE`` (bit 4) means the run finished. ``START_ERROR`` (bit 3)
       means the start was rejected.
   * - 7
     - Read ``BIST_PASS`` (0x08) and ``BIST_FAIL`` (0x09)
     - 88, then 89
     - A good chip reads 0x0FFF and 0x0000
   * - 8
     - Write 0x0018 to ``FLAGS`` and 0x0003 to ``IRQ_ENABLE``
     - 06 00 18, then 07 00 03
     - Clears the flags and restores the reset value of ``IRQ_ENABLE``

Bit *i* of ``BIST_PASS`` and ``BIST_FAIL`` belongs to macro *i*.

.. list-table:: Macro numbering
   :header-rows: 1
   :widths: 12 40 48

   * - Bit
     - Macro
     - Instance
   * - 0 to 3
     - Edge buffer macros 0 to 3 of half 0 (west)
     - ``u_edge_h0_m0`` to ``u_edge_h0_m3``
   * - 4 to 7
     - Edge buffer macros 0 to 3 of half 1 (east)
     - ``u_edge_h1_m0`` to ``u_edge_h1_m3``
   * - 8, 9
     - Bucket tables of half 0 and half 1
     - ``u_bucket_table_h0``, ``u_bucket_table_h1``
   * - 10, 11
     - Block link RAMs of half 0 and half 1
     - ``u_link_h0``, ``u_link_h1``

How the pass and fail bits are set, and what a core reset during the run leaves
in them, is given in the Band rotator interface, section Registers.


Scan
====

The flops of every clock domain form eight scan chains, which use these pads:

.. list-table:: Scan pins
   :header-rows: 1
   :widths: 24 76

   * - Pin
     - Use in scan test
   * - ``test_mode``
     - High for scan test. Puts ``clk_core`` on every clock domain and makes
       every reset follow ``rst_n`` alone.
   * - ``scan_en``
     - High to shift, low to capture
   * - ``clk_core``
     - Shift and capture clock, at up to 25 MHz (a 40 ns period)
   * - ``rst_n``
     - Held high while the chains shift and capture
   * - ``ib_data[7:0]``
     - Scan inputs of the eight chains
   * - ``ob_data[7:0]``
     - Scan outputs of the eight chains

Set ``test_mode`` while ``rst_n`` is low, and release ``rst_n`` after
``test_mode`` has settled. The shift constraints assume that the tester changes
every input 10 to 20 ns after the rising edge of ``clk_core`` at the pins, and
strobes every output 20 ns before the next rising edge.

The flops are replaced by scan flops after the floorplan, and the chains are
stitched after placement in the order of placement (run route-4). Chain *i*
runs from ``ib_data[i]`` to ``ob_data[i]``. Chain 0 holds 988 flops and the
others 987, so a full shift takes 988 cycles of ``clk_core``.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 12 20 20 12 36

   * - Chain
     - Scan input
     - Scan output
     - Flops
     - Clock domains, in chain order
   * - 0
     - ``ib_data[0]``
     - ``ob_data[0]``
     - 988
     - ``clk_core``
   * - 1 to 6
     - ``ib_data[1]`` to ``ib_data[6]``
     - ``ob_data[1]`` to ``ob_data[6]``
     - 987 each
     - ``clk_core``
   * - 7
     - ``ib_data[7]``
     - ``ob_data[7]``
     - 987
     - ``spi_sclk``, ``clk_core``, ``ib_clk``, ``ob_clk_src``, with a lockup
       latch at each of the three changes

In test mode every domain runs on ``clk_core``, so the lockup latches only
cover the skew between the domains' clock trees. No chain ends on the first
stage of a synchronizer. The order of every chain is written by the stitching
stage to ``build/rotator/reports/scan_order.txt``.
