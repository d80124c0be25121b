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

The table gives every pad of the final database with the centre of its bond
pad, measured from the lower left corner of the die. The pads of each edge are
numbered from 1, west to east on the south and north edges and south to north
on the west and east edges. ``make pad-list`` writes the table with
``scripts/pad_list.tcl`` from the final database (run release-6) and fails when
an edge differs from the pad order of the Band rotator specification, section
Pad ring. The table below is a copy of its output.

=====  =====  =======================  =======================  ===================  =======  =======
Side   Order  Instance                 Cell                     Signal or supply     x (µm)   y (µm)
=====  =====  =======================  =======================  ===================  =======  =======
South  1      ``u_pad_iovdd_south_0``  ``sg13g2_IOPadIOVdd``    IOVDD, I/O supply    370.00   105.00
South  2      ``u_pad_iovss_south_0``  ``sg13g2_IOPadIOVss``    IOVSS, I/O ground    460.00   105.00
South  3      ``u_pad_ib_credit``      ``sg13g2_IOPadOut16mA``  ib_credit, output    550.00   105.00
South  4      ``u_pad_ib_eor``         ``sg13g2_IOPadIn``       ib_eor, input        630.00   105.00
South  5      ``u_pad_ib_valid``       ``sg13g2_IOPadIn``       ib_valid, input      710.00   105.00
South  6      ``g_ib_data[15].u_pad``  ``sg13g2_IOPadIn``       ib_data[15], input   790.00   105.00
South  7      ``g_ib_data[14].u_pad``  ``sg13g2_IOPadIn``       ib_data[14], input   870.00   105.00
South  8      ``g_ib_data[13].u_pad``  ``sg13g2_IOPadIn``       ib_data[13], input   950.00   105.00
South  9      ``g_ib_data[12].u_pad``  ``sg13g2_IOPadIn``       ib_data[12], input   1030.00  105.00
South  10     ``g_ib_data[11].u_pad``  ``sg13g2_IOPadIn``       ib_data[11], input   1110.00  105.00
South  11     ``g_ib_data[10].u_pad``  ``sg13g2_IOPadIn``       ib_data[10], input   1190.00  105.00
South  12     ``u_pad_ib_clk``         ``sg13g2_IOPadIn``       ib_clk, input        1270.00  105.00
South  13     ``u_pad_iovdd_south_1``  ``sg13g2_IOPadIOVdd``    IOVDD, I/O supply    1360.00  105.00
South  14     ``u_pad_iovss_south_1``  ``sg13g2_IOPadIOVss``    IOVSS, I/O ground    1450.00  105.00
South  15     ``g_ib_data[9].u_pad``   ``sg13g2_IOPadIn``       ib_data[9], input    1540.00  105.00
South  16     ``g_ib_data[8].u_pad``   ``sg13g2_IOPadIn``       ib_data[8], input    1620.00  105.00
South  17     ``g_ib_data[7].u_pad``   ``sg13g2_IOPadIn``       ib_data[7], input    1700.00  105.00
South  18     ``g_ib_data[6].u_pad``   ``sg13g2_IOPadIn``       ib_data[6], input    1780.00  105.00
South  19     ``g_ib_data[5].u_pad``   ``sg13g2_IOPadIn``       ib_data[5], input    1860.00  105.00
South  20     ``g_ib_data[4].u_pad``   ``sg13g2_IOPadIn``       ib_data[4], input    1940.00  105.00
South  21     ``g_ib_data[3].u_pad``   ``sg13g2_IOPadIn``       ib_data[3], input    2020.00  105.00
South  22     ``g_ib_data[2].u_pad``   ``sg13g2_IOPadIn``       ib_data[2], input    2100.00  105.00
South  23     ``g_ib_data[1].u_pad``   ``sg13g2_IOPadIn``       ib_data[1], input    2180.00  105.00
South  24     ``g_ib_data[0].u_pad``   ``sg13g2_IOPadIn``       ib_data[0], input    2260.00  105.00
South  25     ``u_pad_iovdd_south_2``  ``sg13g2_IOPadIOVdd``    IOVDD, I/O supply    2350.00  105.00
South  26     ``u_pad_iovss_south_2``  ``sg13g2_IOPadIOVss``    IOVSS, I/O ground    2440.00  105.00
South  27     ``g_ob_data[0].u_pad``   ``sg13g2_IOPadOut16mA``  ob_data[0], output   2530.00  105.00
South  28     ``g_ob_data[1].u_pad``   ``sg13g2_IOPadOut16mA``  ob_data[1], output   2610.00  105.00
South  29     ``g_ob_data[2].u_pad``   ``sg13g2_IOPadOut16mA``  ob_data[2], output   2690.00  105.00
South  30     ``g_ob_data[3].u_pad``   ``sg13g2_IOPadOut16mA``  ob_data[3], output   2770.00  105.00
South  31     ``g_ob_data[4].u_pad``   ``sg13g2_IOPadOut16mA``  ob_data[4], output   2850.00  105.00
South  32     ``g_ob_data[5].u_pad``   ``sg13g2_IOPadOut16mA``  ob_data[5], output   2930.00  105.00
South  33     ``g_ob_data[6].u_pad``   ``sg13g2_IOPadOut16mA``  ob_data[6], output   3010.00  105.00
South  34     ``g_ob_data[7].u_pad``   ``sg13g2_IOPadOut16mA``  ob_data[7], output   3090.00  105.00
South  35     ``g_ob_data[8].u_pad``   ``sg13g2_IOPadOut16mA``  ob_data[8], output   3170.00  105.00
South  36     ``g_ob_data[9].u_pad``   ``sg13g2_IOPadOut16mA``  ob_data[9], output   3250.00  105.00
South  37     ``u_pad_iovdd_south_3``  ``sg13g2_IOPadIOVdd``    IOVDD, I/O supply    3340.00  105.00
South  38     ``u_pad_iovss_south_3``  ``sg13g2_IOPadIOVss``    IOVSS, I/O ground    3430.00  105.00
South  39     ``u_pad_ob_clk``         ``sg13g2_IOPadOut16mA``  ob_clk, output       3520.00  105.00
South  40     ``g_ob_data[10].u_pad``  ``sg13g2_IOPadOut16mA``  ob_data[10], output  3600.00  105.00
South  41     ``g_ob_data[11].u_pad``  ``sg13g2_IOPadOut16mA``  ob_data[11], output  3680.00  105.00
South  42     ``g_ob_data[12].u_pad``  ``sg13g2_IOPadOut16mA``  ob_data[12], output  3760.00  105.00
South  43     ``g_ob_data[13].u_pad``  ``sg13g2_IOPadOut16mA``  ob_data[13], output  3840.00  105.00
South  44     ``g_ob_data[14].u_pad``  ``sg13g2_IOPadOut16mA``  ob_data[14], output  3920.00  105.00
South  45     ``g_ob_data[15].u_pad``  ``sg13g2_IOPadOut16mA``  ob_data[15], output  4000.00  105.00
South  46     ``u_pad_ob_valid``       ``sg13g2_IOPadOut16mA``  ob_valid, output     4080.00  105.00
South  47     ``u_pad_ob_eoc``         ``sg13g2_IOPadOut16mA``  ob_eoc, output       4160.00  105.00
South  48     ``u_pad_ob_credit``      ``sg13g2_IOPadIn``       ob_credit, input     4240.00  105.00
South  49     ``u_pad_iovdd_south_4``  ``sg13g2_IOPadIOVdd``    IOVDD, I/O supply    4330.00  105.00
South  50     ``u_pad_iovss_south_4``  ``sg13g2_IOPadIOVss``    IOVSS, I/O ground    4420.00  105.00
West   1      ``u_pad_spi_sclk``       ``sg13g2_IOPadIn``       spi_sclk, input      105.00   413.00
West   2      ``u_pad_spi_cs_n``       ``sg13g2_IOPadIn``       spi_cs_n, input      105.00   599.00
West   3      ``u_pad_spi_mosi``       ``sg13g2_IOPadIn``       spi_mosi, input      105.00   784.00
West   4      ``u_pad_spi_miso``       ``sg13g2_IOPadOut16mA``  spi_miso, output     105.00   970.00
West   5      ``u_pad_rst_n``          ``sg13g2_IOPadIn``       rst_n, input         105.00   1156.00
West   6      ``u_pad_test_mode``      ``sg13g2_IOPadIn``       test_mode, input     105.00   1341.00
West   7      ``u_pad_scan_en``        ``sg13g2_IOPadIn``       scan_en, input       105.00   1527.00
West   8      ``u_pad_vdd_west_0``     ``sg13g2_IOPadVdd``      VDD, core supply     105.00   1713.00
West   9      ``u_pad_vss_west_0``     ``sg13g2_IOPadVss``      VSS, core ground     105.00   1899.00
West   10     ``u_pad_vdd_west_1``     ``sg13g2_IOPadVdd``      VDD, core supply     105.00   2084.00
West   11     ``u_pad_vss_west_1``     ``sg13g2_IOPadVss``      VSS, core ground     105.00   2270.00
West   12     ``u_pad_iovdd_west``     ``sg13g2_IOPadIOVdd``    IOVDD, I/O supply    105.00   2456.00
West   13     ``u_pad_iovss_west``     ``sg13g2_IOPadIOVss``    IOVSS, I/O ground    105.00   2641.00
North  1      ``u_pad_vdd_north_0``    ``sg13g2_IOPadVdd``      VDD, core supply     551.00   2949.00
North  2      ``u_pad_vss_north_0``    ``sg13g2_IOPadVss``      VSS, core ground     1012.00  2949.00
North  3      ``u_pad_vdd_north_1``    ``sg13g2_IOPadVdd``      VDD, core supply     1473.00  2949.00
North  4      ``u_pad_vss_north_1``    ``sg13g2_IOPadVss``      VSS, core ground     1934.00  2949.00
North  5      ``u_pad_clk_core``       ``sg13g2_IOPadIn``       clk_core, input      2395.00  2949.00
North  6      ``u_pad_vdd_north_2``    ``sg13g2_IOPadVdd``      VDD, core supply     2856.00  2949.00
North  7      ``u_pad_vss_north_2``    ``sg13g2_IOPadVss``      VSS, core ground     3318.00  2949.00
North  8      ``u_pad_vdd_north_3``    ``sg13g2_IOPadVdd``      VDD, core supply     3779.00  2949.00
North  9      ``u_pad_vss_north_3``    ``sg13g2_IOPadVss``      VSS, core ground     4240.00  2949.00
East   1      ``u_pad_ob_clk_src``     ``sg13g2_IOPadIn``       ob_clk_src, input    4685.00  471.00
East   2      ``u_pad_irq``            ``sg13g2_IOPadOut16mA``  irq, output          4685.00  773.00
East   3      ``u_pad_vdd_east_0``     ``sg13g2_IOPadVdd``      VDD, core supply     4685.00  1074.00
East   4      ``u_pad_vss_east_0``     ``sg13g2_IOPadVss``      VSS, core ground     4685.00  1376.00
East   5      ``u_pad_vdd_east_1``     ``sg13g2_IOPadVdd``      VDD, core supply     4685.00  1678.00
East   6      ``u_pad_vss_east_1``     ``sg13g2_IOPadVss``      VSS, core ground     4685.00  1980.00
East   7      ``u_pad_iovdd_east``     ``sg13g2_IOPadIOVdd``    IOVDD, I/O supply    4685.00  2282.00
East   8      ``u_pad_iovss_east``     ``sg13g2_IOPadIOVss``    IOVSS, I/O ground    4685.00  2583.00
=====  =====  =======================  =======================  ===================  =======  =======

The chip has 50 signal pads, eight core supply pairs and seven I/O supply pairs.
``ib_data[7:0]`` are also the scan inputs and ``ob_data[7:0]`` the scan outputs.


Bond plan
=========

Each of the 80 I/O cells carries one bond pad of 70 by 70 µm on TopMetal2,
placed outside the cell towards the die edge. The pad ring sits 140 µm inside
the die edge, so the bond pad centres lie 105 µm from it, and 70 µm are left
for the seal ring offset. Corner cells and fillers have no bond pad. The die is
4,790.40 by 3,054.24 µm.

.. table:: Bond pads of each edge, from the pad list

   =====  =========  =================  ================  ================
   Edge   Bond pads  First centre (µm)  Last centre (µm)  Least pitch (µm)
   =====  =========  =================  ================  ================
   South  50         370.00             4420.00           80.00
   West   13         413.00             2641.00           185.00
   North  9          551.00             4240.00           461.00
   East   8          471.00             2583.00           301.00
   =====  =========  =================  ================  ================

The centres run along x on the south and north edges and along y on the west
and east edges. On the south edge the bond pads of neighbouring signal pads are
80 µm apart, and a supply pad has an I/O filler on both sides, which widens its
gaps.

The chip goes into the previous part's 80-ball wire-bond BGA, so there is one
ball for each bond pad. The package drawing with its ball and bond finger names
was not given to this design, so these notes name no ball and no finger, and
the pad-to-ball assignment is not made. It must follow the pad list once the
south order has been checked against the board.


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

From release 1.1 every pad's core supply rails are strapped to the core ring
on all four edges. In release 1.0 the straps of the north edge ended short of
the ring, and the four north core pairs fed the core only through the pad
ring's rails, so most of the core current came from the west and east pairs.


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
     - 100 MHz, high for 4.8 to 5.2 ns, edges of 0.9 to 1.1 ns
   * - ``ob_clk``
     - South, output
     - The chip, ``ob_clk_src`` inverted and delayed, forwarded with the output data
     - 100 MHz
   * - ``spi_sclk``
     - West
     - The SPI host, running only during a frame and idle low
     - Up to 20 MHz

The four input clocks are asynchronous to one another, and no phase relation
between them is needed. Keep ``clk_core``, ``ib_clk`` and ``ob_clk_src`` running
while ``rst_n`` is released, because each domain's reset is released through a
synchronizer on its own clock. The port resets in ``CONTROL`` also act on the
bus clocks, so keep ``ib_clk`` and ``ob_clk_src`` running while one is asserted.
``rst_n`` (west) must be low for at least 100 ns.
When each port accepts its first transfer after ``rst_n`` is given in the Band
rotator interface, section Resets.

From release 1.1, 184 integrated clock gates (``sg13g2_slgcp_1``) stop the
clock of registers whose enable is false, and ``scan_en`` opens every one of
them, so that every register shifts. ``scan_en`` stays low in functional use,
as before. The gates and their groups are listed in the Band rotator
specification, section Power.


Hand-off views
==============

Every view is written into ``build/rotator/views/`` from the final database of
the flow, or copied from the final and GDS stages. The generated views are not
kept in the repository. ``make views`` writes them and then reads each one back
in a fresh OpenROAD session: the abstract and the three timing models, the
netlist against both SPEF files, the netlist with supply pins, and each mode's
constraints against the netlist. It fails when a read fails or warns. The
netlist with supply pins is read against the LEF views alone, without Liberty.

The views of release 1.2 come from metal revision 1's final database, in
``build/rotator_rev1/views/``, with ``make revision-views`` of tag ``v1.2``, which also writes
its timing reports and spare list. They have the same files, ports and
outline as release 1.1's. In run rev1-1, and again after run release-7 with
the same files but for their time stamps, every one was read back, the timing
reports gave release 1.1's figures but fast-corner hold at 0.034 ns against
0.033 ns, and the SPEF had five drivers without parasitics fewer than release
1.1's 574, since five spare outputs now have wires. The tables below give
release 1.1's views.

.. list-table:: Views for chip integration
   :header-rows: 1
   :widths: 14 26 42 10 8

   * - View
     - File in ``build/rotator/views``
     - Content
     - Target
     - Run
   * - GDS
     - ``rotator.gds``
     - Layout of the whole chip with pad ring, bond pads, seal ring and fill,
       a copy of the GDS that sign-off judges
     - ``make views``
     - release-6
   * - LEF
     - ``rotator.lef``
     - Abstract of the die (macro ``rotator``, 4,790.40 by 3,054.24 µm) with
       the 80 bond pads on TopMetal2 as the pins of its 54 ports, and every
       other shape on Metal1 to TopMetal2 as an obstruction
     - ``make views``
     - release-6
   * - Liberty
     - ``rotator_slow.lib``, ``rotator_typ.lib``, ``rotator_fast.lib``
     - Timing model of the chip at its ports, pads inside, in the ``func``
       mode at the corners ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``
     - ``make views``
     - release-6
   * - Netlist
     - ``rotator.v``, ``rotator_power.v``
     - Verilog netlist of the routed chip with the scan chains and the pads,
       without and with supply pins
     - ``make views``
     - release-6
   * - SPEF
     - ``rotator_slow.spef``, ``rotator_typ.spef``, ``rotator_fast.spef``
     - Parasitics of the routed wires at sign-off's corners
     - ``make views``
     - release-6
   * - SDC
     - ``rotator_func.sdc``, ``rotator_bist.sdc``, ``rotator_shift.sdc``
     - Constraints of each mode, flattened from the files in ``constraints/``
     - ``make views``
     - release-6
   * - Pad list
     - ``pad_list.txt``
     - Every pad with its side, order, cell, signal or supply and bond pad
       centre, as in section Pad ring
     - ``make pad-list``
     - release-6
   * - Scan order
     - ``rotator_scan_order.txt``
     - Order of every chain, one flop a line, as in section Scan
     - ``make scan-order``
     - release-6
   * - Timing
     - ``build/rotator/timing/MODE_CORNER.rpt``
     - Setup and hold summary and worst paths of each mode and corner, as in
       section Timing
     - ``make timing-reports``
     - release-6

These views belong to release 1.1, which sign-off passed in run release-6, a
build from a clean checkout of commit 9991d70. OpenROAD, Yosys and KLayout
each read them back (``make views``). Release 1.0's views come from the same
targets at the tag ``v1.0`` (runs release-1 and release-2).

The netlist without supply pins leaves out the corner cells, I/O fillers, bond
pads and fill cells, which have no logic, and keeps the antenna diodes, which
the SPEF names. The SPEF files come from one extraction of the routed wires
with the kit's nominal rules. As sign-off does, the slow file scales every
capacitance by 1.12 and the fast file by 0.88, and the typical file is the
nominal extraction unscaled. The sign-off configuration sets no factors of its
own, so these are the command's own.

Each timing model is written in an OpenROAD session with only its corner
loaded, because with several corners loaded the fast model takes the slow
delays. The models carry the pads, so their arcs run from bond pad to bond pad.
The inputs are characterized with the 1.0 ns transition of the constraints and
no driving cell, so no board driver is counted into the arcs. The output arcs
are tables over loads of 1 to 15 pF around the board's 10 pF. The forwarded
clock ``ob_clk`` is taken as a plain output when the model is written, so its
arcs and those of the output bus are related to ``ob_clk_src``. The supply
ports appear as plain input pins. The scan input pins ``ib_data[7:0]`` also
carry setup and hold checks against ``clk_core`` or ``spi_sclk``, which are the
scan inputs of the first flops of the chains.

The SDC files are written by OpenSTA's ``write_sdc`` after reading each mode's
file in ``constraints/``, so they hold no Tcl of the project's own and no
comments. The reasons for every exception are in the files in
``constraints/``. Clocks are ideal in the SDC files, and every timing figure
of these notes propagates them through the routed clock trees.


Timing
======

``make timing-reports`` times the final database in every mode at every
corner, one OpenROAD session for each, on the SPEF files above, with clocks
propagated, 5% OCV and the specification's uncertainty. The figures below are
from run release-6. Slacks are in ns, and no endpoint fails in any mode or
corner.

.. list-table:: Worst slacks of run release-6
   :header-rows: 1
   :widths: 10 10 16 16 16 16 16

   * - Mode
     - Corner
     - Setup, register and macro inputs
     - Hold, register and macro inputs
     - Setup, output bus
     - Hold, output bus
     - Hold, input bus
   * - ``func``
     - slow
     - 0.745
     - 0.078
     - 1.000
     - 0.081
     - 0.140
   * - ``func``
     - typical
     - 2.944
     - 0.073
     - 0.678
     - 0.967
     - 0.448
   * - ``func``
     - fast
     - 3.572
     - 0.033
     - 0.493
     - 1.504
     - 0.644
   * - ``shift``
     - slow
     - 16.585
     - 0.078
     - 7.115
     - 8.529
     - 5.141
   * - ``shift``
     - typical
     - 17.124
     - 0.073
     - 11.654
     - 5.022
     - 6.998
   * - ``shift``
     - fast
     - 17.452
     - 0.033
     - 14.050
     - 3.261
     - 8.038

The ``bist`` mode gives the same figures as ``func`` at every corner. The
worst setup path at the slow corner ends in an entry of the active list, and
the worst hold at the fast corner runs from the register bank's
``band_rows[0]`` into the half control.

The output bus is timed against the forwarded ``ob_clk`` at the pins. The
receiver needs each change of the data between 1.0 and 5.0 ns after the
``ob_clk`` edge. The data change from 1.193 to 3.637 ns after the edge at the
slow corner, from 2.130 to 3.908 ns at the typical corner and from 2.698 to
4.062 ns at the fast corner, inside the window at every corner. The input bus
meets setup and hold at every corner within its window of 1.0 to 4.5 ns after
``ib_clk``.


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
     - ``BIST_START``. It clears ``BIST_PASS`` and ``BIST_FAIL`` when it is
       accepted.
   * - 5
     - Wait for ``irq``
     -
     - The run takes 20,495 core cycles (241 µs at 85 MHz)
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

The run length is the testbench's figure ``bist_cycles``, counted from the last
``spi_sclk`` edge of the ``BIST_START`` frame to ``irq`` rising (``make
bench``). The limit of the Band rotator interface, section Interrupt and
status, is 30,000 core cycles.

Bit *i* of ``BIST_PASS`` and ``BIST_FAIL`` belongs to macro *i*. A macro's fail
bit is set at its first mismatch and stays set for the rest of the run. Its pass
bit is set when its test ends without a mismatch. A bucket table's bits cover
both of its ports, and its pass bit is set when the test of port B ends.
During the run, a macro's bits read 0 until it fails or its test ends.

.. list-table:: Macro numbering
   :header-rows: 1
   :widths: 12 40 48

   * - Bit
     - Macro
     - Instance
   * - 0 to 3
     - Edge buffer macros 0 to 3 of half 0 (west)
     - ``u_core/u_memory/u_edge_h0_m0`` to ``u_edge_h0_m3``
   * - 4 to 7
     - Edge buffer macros 0 to 3 of half 1 (east)
     - ``u_core/u_memory/u_edge_h1_m0`` to ``u_edge_h1_m3``
   * - 8, 9
     - Bucket tables of half 0 and half 1
     - ``u_core/u_memory/u_bucket_table_h0``, ``u_bucket_table_h1``
   * - 10, 11
     - Block link RAMs of half 0 and half 1
     - ``u_core/u_memory/u_link_h0``, ``u_link_h1``

What a core reset during the run leaves in the pass and fail bits is given in
the Band rotator interface, section Registers.

Test sequence
-------------

When ``BIST_START`` is accepted, the BIST engine raises the macros' BIST enable
and waits at least two core cycles with no access, as the macro datasheet
asks. It then
runs March C− through the BIST port of every macro, one operation per core
cycle, with one sequencer for the eight edge-buffer macros, one for the two link
RAMs, and one for each port of the two bucket tables. Every macro of a kind
takes the same address and data in the same cycle. Port A of both bucket tables
is tested first and port B after it, while the edge-buffer macros are still
being tested. When every test has ended, the engine drops the enable, waits two
more cycles and sets ``BIST_DONE``.

.. list-table:: March C− on each port
   :header-rows: 1
   :widths: 12 22 66

   * - Element
     - Address order
     - Operations at each address
   * - 1
     - ascending
     - write 0
   * - 2
     - ascending
     - read 0, write 1
   * - 3
     - ascending
     - read 1, write 0
   * - 4
     - descending
     - read 0, write 1
   * - 5
     - descending
     - read 1, write 0
   * - 6
     - ascending
     - read 0

Ten operations per word take 20,480 cycles for the 2,048-word edge-buffer
macros, 10,240 for the 1,024-word link RAMs and 2,560 for each port of the
256-word bucket tables, so the edge-buffer macros set the run length. A write
stores the same value in every bit of the word with every bit of the write mask
set. A read compares every bit of the word, taken in the capture register at the
macro's read-data pins, with the expected value two cycles after the read.

What the BIST does not cover:

- Only solid data backgrounds are used, every bit 0 or every bit 1. No pattern
  with different values in neighbouring bits is written.
- The write mask is always fully set, so the partial writes that the edge
  buffer uses in operation are not tested.
- Only the macros' BIST ports are driven. The functional address, data, mask
  and enable pins and the paths to them are not exercised by the BIST.
- There is no pause between the elements, so data retention is not tested.
- The logic around the macros (the bank and half multiplexers, the bucket valid
  flops and the BIST engine itself) is tested only by the scan chains.
- The scan chains hold no macro, so the macros are tested only by the BIST.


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

Run a scan test as follows:

1. Hold ``rst_n`` low and set ``test_mode`` high. Release ``rst_n`` after
   ``test_mode`` has settled, and keep it high for the rest of the test.
2. Set ``scan_en`` high and clock ``clk_core`` at up to 25 MHz. Change every
   input 10 to 20 ns after the rising edge of ``clk_core`` at the pins, and
   strobe every output 20 ns before the next rising edge.
3. Shift for 993 cycles to load every chain. Chain *i* takes its data on
   ``ib_data[i]`` at each rising edge, and its last flop drives
   ``ob_data[i]``. In the chains of 992 flops the first of the 993 bits
   passes out again, so its value does not matter.
4. Set ``scan_en`` low for the capture cycles, then high again to shift the
   results out while the next pattern shifts in.

The shift constraints of the ``shift`` mode assume these tester timings, with
``scan_en`` and ``test_mode`` held high. No mode of the constraints times the
capture cycles with ``scan_en`` low in test mode. ``make scan-sim`` shifts
through every chain of the final netlist in a simulation at a 40 ns period.

The flops are replaced by scan flops after the floorplan, and the chains are
stitched after placement in the order of placement. ``make scan-order`` traces
every chain in the final database, from its scan input pad through each flop's
scan input to the multiplexer at its scan output pad, and checks its ends,
length, lockup latches and order against the stitching stage's record. It
writes ``build/rotator/views/rotator_scan_order.txt`` with
``scripts/scan_order.tcl``: a header line for each chain with its scan pads,
length and lockup latches, and then one line per flop with its chain, its
position and its instance name as in the netlist. Position 1 takes the scan
input, and the last position drives the scan output.

.. list-table:: Scan chains of run release-6
   :header-rows: 1
   :widths: 7 12 12 8 61

   * - Chain
     - Scan input
     - Scan output
     - Flops
     - Clock domains, in chain order
   * - 0 to 5
     - ``ib_data[0]`` to ``ib_data[5]``
     - ``ob_data[0]`` to ``ob_data[5]``
     - 993 each
     - ``clk_core``
   * - 6
     - ``ib_data[6]``
     - ``ob_data[6]``
     - 992
     - ``clk_core``
   * - 7
     - ``ib_data[7]``
     - ``ob_data[7]``
     - 992
     - ``spi_sclk`` (positions 1 to 54), ``clk_core`` (55 to 335), ``ib_clk``
       (336 to 933) and ``ob_clk_src`` (934 to 992), with the lockup latches
       ``scan_lockup_7_0`` after position 54, ``scan_lockup_7_1`` after 335 and
       ``scan_lockup_7_2`` after 933

The chains hold the 30 spare flops (section Spare cells) among the others,
and the registers behind clock gates: ``scan_en`` opens every gate, so they
shift with the rest.

Chains 0 to 6 have no lockup latch. Each lockup latch is an ``sg13g2_dllrq_1``
that is open while the clock of the domain before it is low. In test mode every
domain runs on ``clk_core``, so the latches only cover the skew between the
domains' clock trees. No chain ends on the first stage of a synchronizer.

.. list-table:: First and last flop of each chain (run release-6)
   :header-rows: 1
   :widths: 8 46 46

   * - Chain
     - Position 1
     - Last position
   * - 0
     - ``u_core/u_memory/u_port_h0.edge_mask_upper[2]$_DFFE_PP_``
     - ``spare_r05c03_flop``
   * - 1
     - ``u_core/u_memory/u_port_h0.edge_record[11]$_DFFE_PP_``
     - ``u_core/u_memory/u_merge_pass/g_column[45].tail_block[6]$_DFFE_PP_``
   * - 2
     - ``u_core/u_sweep/u_active_list/entry_row[245]$_DFFE_PP_``
     - ``u_core/u_sweep/u_active_list/entry_empty[24]$_DFFE_PN1P_``
   * - 3
     - ``spare_r00c09_flop``
     - ``u_core/u_sweep/u_parity_fill/lines_left[11]$_DFFE_PN0P_``
   * - 4
     - ``u_core/u_output_port.u_fifo/g_word[13].storage[19]$_DFFE_PP_``
     - ``u_core/u_output_port.u_fifo/g_word[10].storage[24]$_DFFE_PP_``
   * - 5
     - ``u_core/u_output_port.u_fifo/g_word[9].storage[25]$_DFFE_PP_``
     - ``u_core/u_sweep/u_parity_fill/snapshot_empty[17]$_DFFE_PP_``
   * - 6
     - ``u_core/u_memory/u_port_h1.edge_mask_lower[2]$_DFFE_PP_``
     - ``u_core/u_memory/u_port_h1.edge_record[44]$_DFFE_PP_``
   * - 7
     - ``u_core/u_spi_slave.edge_count[0]$_DFFE_PN0P_``
     - ``u_core/u_output_port.credit_settle[1]$_DFFE_PN0P_``


Spare cells
===========

The core holds clusters of spare cells, so that a later fix can be made by a
change of the metal layers alone, without new base layers. Each cluster is a
small set of gates with two tie cells of its own, and the clusters stand on a
200 µm grid over the logic area. A fix takes a spare's inputs off its tie net,
wires them to the new signals and wires its output, all in metal.

Every input of a spare gate is tied low from its cluster's ``sg13g2_tielo``,
and every output is left open. A spare flop has ``D`` tied low and ``RESET_B``
tied high from its cluster's ``sg13g2_tiehi``, and its clock is ``clk_core``,
on a leaf of the core clock tree near it. Its ``SCD``, ``SCE`` and ``Q`` are
on a scan chain like those of every other flop, so the spare flops count in
the chain lengths and are shifted in every scan test. In a cluster without a
flop the tie-hi drives nothing and is free for a fix. The gates, the tie cells
and their tie nets are marked do not touch, so that timing repair leaves them
as they are. The flops are not marked, because the clock tree builder stops at
a flop so marked.

Every cluster holds an inverter, a NAND2 and the two tie cells, and one of
four further sets in turn along the grid: a NOR2, a multiplexer with a scan
flop, a buffer of drive 2, or a buffer of drive 4. Each set therefore stands
within one grid step of every cluster, where the grid is complete. The counts
come from run spares-1.

.. list-table:: Cells of the spare clusters
   :header-rows: 1
   :widths: 20 32 30 18

   * - Cell
     - Instance name
     - Clusters
     - Count
   * - ``sg13g2_inv_1``
     - ``spare_CLUSTER_inv``
     - every cluster
     - 137
   * - ``sg13g2_nand2_1``
     - ``spare_CLUSTER_nand2``
     - every cluster
     - 137
   * - ``sg13g2_nor2_1``
     - ``spare_CLUSTER_nor2``
     - one in four
     - 38
   * - ``sg13g2_mux2_1``
     - ``spare_CLUSTER_mux2``
     - one in four, with the flop
     - 30
   * - ``sg13g2_sdfrbpq_1``
     - ``spare_CLUSTER_flop``
     - one in four, with the multiplexer
     - 30
   * - ``sg13g2_buf_2``
     - ``spare_CLUSTER_buf2``
     - one in four
     - 38
   * - ``sg13g2_buf_4``
     - ``spare_CLUSTER_buf4``
     - one in four
     - 31
   * - ``sg13g2_tielo``
     - ``spare_CLUSTER_tie_low``, driving net ``spare_CLUSTER_low``
     - every cluster
     - 137
   * - ``sg13g2_tiehi``
     - ``spare_CLUSTER_tie_high``, driving net ``spare_CLUSTER_high`` where
       the cluster has a flop
     - every cluster
     - 137

The 441 spare gates and flops are 0.91% of the logic's 48,216 cells in run
release-6, tie cells left out, and they come on top of the function's cells, which the Band
rotator specification counts in section Size. Timing repair may size a spare
flop up once it is on a chain, as it did with ``spare_r05c03_flop`` at the
end of chain 0 in run release-6. The cluster name ``rNNcMM`` gives the row and the column of
the cluster's grid point, counted from the core's south-west corner. Every
spare cell and tie net begins with ``spare_``, and no other instance or net
does, so ``spare_*`` finds them all and ``spare_*_tie_*`` finds their tie
cells.

The placement stage lays the grid over the core after global placement. A
point that falls on a macro, its 10 µm halo or a keep-out in front of a pin
row moves by up to 100 µm to the nearest place in the standard-cell rows, and
a point with no such place is dropped. No cluster stands in the port strip
under the lower macros, where the bus flops sit in matched rows beside their
pads. Legalisation then settles each cell near its point. In run spares-1,
137 of the grid's 252 points took a cluster, every cell lies within 36.4 µm of
its cluster's place, and every flop outside the port strip has a cluster within
199.6 µm (Manhattan distance). The bus flops in the strip are up to 955 µm from
the nearest cluster, so a fix there is wired from the channel between the
lower macros.

``make spare-list`` reads the placed database and writes
``build/rotator/reports/spare_clusters.txt``: a header with the counts by cell
and these distances, then one line a cluster with its name, its place (the
mean of its cells' centres, x and y in µm) and its cells. To list the clusters
of another database, such as the final one, give it as ``SPARE_DATABASE``
(``make spare-list SPARE_DATABASE=build/rotator/final.odb``). Later stages
legalise again when they add cells, and in run spares-1 the clock tree stage
left every spare cell within 39.6 µm of its cluster's place.

The table below is a copy of ``make spare-list`` on the final database of run
release-6. There every spare cell lies within 33.4 µm of its cluster's place,
and every flop outside the port strip has a cluster within 198.1 µm.

=======  ========  ========  ==============================================
Cluster  x (µm)    y (µm)    Cells
=======  ========  ========  ==============================================
r00c08   1994.93   508.41    inv nand2 nor2 tie_high tie_low
r00c09   2192.96   507.78    flop inv mux2 nand2 tie_high tie_low
r00c10   2395.01   508.41    buf2 inv nand2 tie_high tie_low
r00c11   2595.12   507.65    buf4 inv nand2 tie_high tie_low
r00c12   2795.09   508.41    inv nand2 nor2 tie_high tie_low
r01c08   1995.17   625.59    buf2 inv nand2 tie_high tie_low
r01c09   2195.09   625.59    buf4 inv nand2 tie_high tie_low
r01c10   2394.00   622.57    inv nand2 nor2 tie_high tie_low
r01c11   2594.16   625.59    flop inv mux2 nand2 tie_high tie_low
r01c12   2795.33   624.08    buf2 inv nand2 tie_high tie_low
r02c08   1995.79   822.91    inv nand2 nor2 tie_high tie_low
r02c09   2193.84   825.93    flop inv mux2 nand2 tie_high tie_low
r02c10   2394.62   827.44    buf2 inv nand2 tie_high tie_low
r02c11   2594.93   825.93    buf4 inv nand2 tie_high tie_low
r02c12   2795.09   825.93    inv nand2 nor2 tie_high tie_low
r03c08   1995.17   1026.27   buf2 inv nand2 tie_high tie_low
r03c09   2192.50   1026.27   buf4 inv nand2 tie_high tie_low
r03c10   2394.96   1023.25   inv nand2 nor2 tie_high tie_low
r03c11   2594.16   1026.90   flop inv mux2 nand2 tie_high tie_low
r03c12   2794.85   1023.25   buf2 inv nand2 tie_high tie_low
r04c00   395.09    1226.61   inv nand2 nor2 tie_high tie_low
r04c01   594.00    1226.61   flop inv mux2 nand2 tie_high tie_low
r04c02   794.02    1225.10   buf2 inv nand2 tie_high tie_low
r04c03   995.09    1226.61   buf4 inv nand2 tie_high tie_low
r04c04   1195.25   1226.61   inv nand2 nor2 tie_high tie_low
r04c05   1394.16   1225.98   flop inv mux2 nand2 tie_high tie_low
r04c06   1594.85   1226.61   buf2 inv nand2 tie_high tie_low
r04c07   1795.25   1225.85   buf4 inv nand2 tie_high tie_low
r04c08   1993.97   1226.61   inv nand2 nor2 tie_high tie_low
r04c09   2177.04   1334.34   flop inv mux2 nand2 tie_high tie_low
r04c10   2387.62   1330.18   buf2 inv nand2 tie_high tie_low
r04c11   2591.18   1340.01   buf4 inv nand2 tie_high tie_low
r04c12   2796.62   1225.10   inv nand2 nor2 tie_high tie_low
r04c13   2994.00   1226.61   flop inv mux2 nand2 tie_high tie_low
r04c14   3195.17   1226.61   buf2 inv nand2 tie_high tie_low
r04c15   3395.09   1226.61   buf4 inv nand2 tie_high tie_low
r04c16   3595.25   1226.61   inv nand2 nor2 tie_high tie_low
r04c17   3794.80   1225.98   flop inv mux2 nand2 tie_high tie_low
r04c18   3994.85   1226.61   buf2 inv nand2 tie_high tie_low
r04c19   4195.25   1226.61   buf4 inv nand2 tie_high tie_low
r04c20   4394.93   1226.61   inv nand2 nor2 tie_high tie_low
r05c00   394.85    1426.95   buf2 inv nand2 tie_high tie_low
r05c01   595.25    1426.95   buf4 inv nand2 tie_high tie_low
r05c02   794.93    1426.95   inv nand2 nor2 tie_high tie_low
r05c03   993.56    1426.95   flop inv mux2 nand2 tie_high tie_low
r05c04   1195.01   1426.95   buf2 inv nand2 tie_high tie_low
r05c05   1394.93   1426.95   buf4 inv nand2 tie_high tie_low
r05c06   1595.09   1426.95   inv nand2 nor2 tie_high tie_low
r05c07   1793.76   1425.69   flop inv mux2 nand2 tie_high tie_low
r05c08   1994.98   1426.19   buf2 inv nand2 tie_high tie_low
r05c09   2194.61   1428.46   buf4 inv nand2 tie_high tie_low
r05c10   2395.25   1426.95   inv nand2 nor2 tie_high tie_low
r05c11   2593.52   1426.95   flop inv mux2 nand2 tie_high tie_low
r05c12   2794.85   1426.95   buf2 inv nand2 tie_high tie_low
r05c13   2995.15   1428.46   buf4 inv nand2 tie_high tie_low
r05c14   3194.93   1424.68   inv nand2 nor2 tie_high tie_low
r05c15   3393.84   1426.95   flop inv mux2 nand2 tie_high tie_low
r05c16   3595.01   1426.95   buf2 inv nand2 tie_high tie_low
r05c17   3794.93   1426.95   buf4 inv nand2 tie_high tie_low
r05c18   3995.09   1426.95   inv nand2 nor2 tie_high tie_low
r05c19   4194.00   1426.95   flop inv mux2 nand2 tie_high tie_low
r05c20   4395.17   1426.95   buf2 inv nand2 tie_high tie_low
r06c00   395.09    1627.29   inv nand2 nor2 tie_high tie_low
r06c01   594.00    1626.66   flop inv mux2 nand2 tie_high tie_low
r06c02   795.17    1627.29   buf2 inv nand2 tie_high tie_low
r06c03   993.17    1626.53   buf4 inv nand2 tie_high tie_low
r06c04   1195.25   1627.29   inv nand2 nor2 tie_high tie_low
r06c05   1394.16   1627.29   flop inv mux2 nand2 tie_high tie_low
r06c06   1594.85   1627.29   buf2 inv nand2 tie_high tie_low
r06c07   1795.25   1627.29   buf4 inv nand2 tie_high tie_low
r06c08   1994.54   1627.29   inv nand2 nor2 tie_high tie_low
r06c09   2193.84   1626.66   flop inv mux2 nand2 tie_high tie_low
r06c10   2394.82   1628.05   buf2 inv nand2 tie_high tie_low
r06c11   2594.93   1627.29   buf4 inv nand2 tie_high tie_low
r06c12   2792.59   1626.53   inv nand2 nor2 tie_high tie_low
r06c13   2994.00   1627.29   flop inv mux2 nand2 tie_high tie_low
r06c14   3194.21   1622.00   buf2 inv nand2 tie_high tie_low
r06c15   3395.47   1623.51   buf4 inv nand2 tie_high tie_low
r06c16   3597.07   1626.53   inv nand2 nor2 tie_high tie_low
r06c17   3794.16   1627.29   flop inv mux2 nand2 tie_high tie_low
r06c18   3994.85   1627.29   buf2 inv nand2 tie_high tie_low
r06c19   4195.25   1627.29   buf4 inv nand2 tie_high tie_low
r06c20   4394.93   1627.29   inv nand2 nor2 tie_high tie_low
r07c00   394.85    1827.63   buf2 inv nand2 tie_high tie_low
r07c01   595.25    1827.63   buf4 inv nand2 tie_high tie_low
r07c02   794.54    1824.61   inv nand2 nor2 tie_high tie_low
r07c03   992.48    1828.26   flop inv mux2 nand2 tie_high tie_low
r07c04   1192.22   1829.14   buf2 inv nand2 tie_high tie_low
r07c05   1394.93   1829.14   buf4 inv nand2 tie_high tie_low
r07c06   1595.09   1827.63   inv nand2 nor2 tie_high tie_low
r07c07   1793.52   1827.00   flop inv mux2 nand2 tie_high tie_low
r07c08   1995.17   1827.63   buf2 inv nand2 tie_high tie_low
r07c09   2194.51   1824.61   buf4 inv nand2 tie_high tie_low
r07c10   2393.90   1828.39   inv nand2 nor2 tie_high tie_low
r07c11   2594.16   1827.63   flop inv mux2 nand2 tie_high tie_low
r07c12   2791.58   1823.85   buf2 inv nand2 tie_high tie_low
r07c13   2996.11   1827.63   buf4 inv nand2 tie_high tie_low
r07c14   3194.93   1827.63   inv nand2 nor2 tie_high tie_low
r07c15   3393.84   1827.63   flop inv mux2 nand2 tie_high tie_low
r07c16   3595.01   1827.63   buf2 inv nand2 tie_high tie_low
r07c17   3794.93   1827.63   buf4 inv nand2 tie_high tie_low
r07c18   3995.09   1827.63   inv nand2 nor2 tie_high tie_low
r07c19   4194.00   1827.63   flop inv mux2 nand2 tie_high tie_low
r07c20   4395.17   1827.63   buf2 inv nand2 tie_high tie_low
r08c00   391.15    2012.09   inv nand2 nor2 tie_high tie_low
r08c01   594.32    2009.07   flop inv mux2 nand2 tie_high tie_low
r08c02   794.40    2003.02   buf2 inv nand2 tie_high tie_low
r08c03   993.94    1995.46   buf4 inv nand2 tie_high tie_low
r08c04   1191.89   2012.85   inv nand2 nor2 tie_high tie_low
r08c05   1392.64   2005.29   flop inv mux2 nand2 tie_high tie_low
r08c06   1593.22   1980.34   buf2 inv nand2 tie_high tie_low
r08c07   1795.54   2009.83   buf4 inv nand2 tie_high tie_low
r08c08   1992.91   2027.97   inv nand2 nor2 tie_high tie_low
r08c09   2193.12   2085.30   flop inv mux2 nand2 tie_high tie_low
r08c10   2393.66   2086.18   buf2 inv nand2 tie_high tie_low
r08c11   2594.93   2084.67   buf4 inv nand2 tie_high tie_low
r08c12   2795.28   2025.70   inv nand2 nor2 tie_high tie_low
r08c13   2997.92   2006.55   flop inv mux2 nand2 tie_high tie_low
r08c14   3199.01   1991.68   buf2 inv nand2 tie_high tie_low
r08c15   3395.66   2007.56   buf4 inv nand2 tie_high tie_low
r08c16   3601.87   2009.83   inv nand2 nor2 tie_high tie_low
r08c17   3796.80   1999.62   flop inv mux2 nand2 tie_high tie_low
r08c18   3996.00   2006.05   buf2 inv nand2 tie_high tie_low
r08c19   4196.50   2012.09   buf4 inv nand2 tie_high tie_low
r08c20   4398.86   2012.09   inv nand2 nor2 tie_high tie_low
r09c08   1995.17   2228.31   buf2 inv nand2 tie_high tie_low
r09c09   2193.26   2229.82   buf4 inv nand2 tie_high tie_low
r09c10   2395.25   2228.31   inv nand2 nor2 tie_high tie_low
r09c11   2594.16   2228.31   flop inv mux2 nand2 tie_high tie_low
r09c12   2794.85   2228.31   buf2 inv nand2 tie_high tie_low
r10c08   1994.93   2428.65   inv nand2 nor2 tie_high tie_low
r10c10   2395.01   2428.65   buf2 inv nand2 tie_high tie_low
r10c11   2695.25   2347.76   buf4 inv nand2 tie_high tie_low
r10c12   2795.09   2428.65   inv nand2 nor2 tie_high tie_low
r11c08   1995.17   2628.99   buf2 inv nand2 tie_high tie_low
r11c10   2395.25   2628.99   inv nand2 nor2 tie_high tie_low
r11c12   2794.85   2628.99   buf2 inv nand2 tie_high tie_low
=======  ========  ========  ==============================================


A fix that uses a spare flop keeps its scan pins and its ``Q`` on the chain,
so the chain order stays as ``make scan-order`` reports it, and the fix adds
its own loads to ``Q``. A fix that takes a spare flop off its chain must join
the flop before it to the flop after it, and the chain is then one flop
shorter.


Metal revisions
===============

A metal revision changes the metal layers of a release alone, on its spare
cells, so that it needs no new base masks. Release 1.2 is release 1.1 with
metal revision 1. It adds the read-only ``REVISION`` register at SPI address
0x0C (the Band rotator interface, section Register map), which reads 1 where
releases 1.0 and 1.1 read 0, and changes nothing else. Its release run is
release-7, one ``make signoff`` from a clean checkout of the commit tagged
``v1.2``, in which sign-off passed both release 1.1 and the revision.

Release 2.0 is a new base-layer release with the register in its RTL, and it
has no metal revision. The scripts and patches of revision 1 edit release
1.1's database by instance and net name, so they stay in tag ``v1.2``, which
builds them as the next sections describe. The general parts stay in the
tree and serve a revision of release 2.0 (section Metal revisions of release
2.0).

How revision 1 is built
-----------------------

In tag ``v1.2``, ``make revision`` builds release 1.1's final database and then changes a copy
of it in three stages, which write ``build/rotator_rev1``:

#. ``eco/revision_edit.tcl`` reconnects the spare cells below, takes the wires
   off every net whose pins change, and stops if a net would drive more than
   eight loads.
#. ``eco/route_revision.py`` routes those nets on Metal2 and Metal3, with
   Metal1 for pin access alone. It reads the changed design from its DEF into
   a scratch database, turns every net with a shape within 60 µm of the change
   into a special net whose shapes the router cannot move, routes, and copies
   the new wires into the changed database statement by statement. It stops
   if a changed net had a wire above Metal3 in release 1.1, since routing it
   again would change a layer that the revision must leave alone, if the
   router leaves a violation, or if a new wire leaves the area of held wires,
   outside which the scratch database shows no other net.
#. ``eco/revision_final.tcl`` checks placement and antennas (a metal revision
   cannot add a diode, so any net over the rules stops it) and writes the
   final database, netlist and extracted wires. The fill cells stay as
   release 1.1 placed them.

The GDS is made from the changed DEF by the same seal ring and fill scripts as
release 1.1's. The patches in ``eco/`` make the release 1.2 register bank,
model and testbench in ``build/rotator_rev1/source``, which synthesis and
sign-off read (``signoff/rotator_rev1.toml``). The tree's ``rtl/``, ``model/``
and ``tb/`` keep release 1.1's text, so ``make`` still builds release 1.1
exactly.

Revision 1 logic
----------------

Every address whose bits 3:2 are both one is unmapped, so the register bank's
read multiplexer gives 0 there. Revision 1 puts a multiplexer after the old
bit 0 of the read data, which passes the old bit everywhere but at those
addresses, and there passes a decode of bits 6:4 and 1:0, which is 1 at 0x0C
alone.

.. list-table:: Spare cells of revision 1
   :header-rows: 1
   :widths: 24 16 38 22

   * - Instance
     - Cell
     - Inputs
     - Output net
   * - ``spare_r06c07_nand2``
     - ``sg13g2_nand2_1``
     - ``u_core/_364_`` (bit 4 inverted), ``u_core/_362_`` (bit 5 inverted)
     - ``revision_bits_5_4_set``
   * - ``spare_r06c08_nand2``
     - ``sg13g2_nand2_1``
     - ``u_core/_377_`` (bit 6 inverted), ``_0164_`` (bits 1:0 zero)
     - ``revision_bits_6_1_0_set``
   * - ``spare_r06c08_nor2``
     - ``sg13g2_nor2_1``
     - ``revision_bits_5_4_set``, ``revision_bits_6_1_0_set``
     - ``revision_decode``
   * - ``spare_r06c09_nand2``
     - ``sg13g2_nand2_1``
     - ``u_core/read_address[2]``, ``u_core/read_address[3]``
     - ``revision_block_n``
   * - ``spare_r06c09_mux2``
     - ``sg13g2_mux2_1``
     - ``A0`` ``revision_decode``, ``A1`` ``read_data_0_table``, ``S``
       ``revision_block_n``
     - ``u_core/read_data[0]``

New nets without a ``u_core/`` prefix are in ``u_core/u_register_bank/``.
``read_data_0_table`` is the old bit 0, which ``u_core/u_register_bank/_0677_``
drove onto ``u_core/read_data[0]`` in release 1.1. The register bank's own
decode of bits 6:4, ``_0141_``, already drives the eight loads that Liberty
allows, so the SPI slave's address inverters give those bits.

Nets and layers changed
-----------------------

Revision 1 routes 16 nets, and no other wire changes. They are the four
nets that the spare gates drive, ``read_data_0_table``,
``u_core/read_data[0]`` (its driver moved), the six nets that gain a load
(``u_core/_364_``, ``u_core/_362_``, ``u_core/_377_``, ``_0164_``,
``u_core/read_address[2]`` and ``u_core/read_address[3]``), the tie-low nets
of clusters r06c07, r06c08 and r06c09, which lose loads, and ``_0166_``. In release 1.1 the
Metal2 wire of ``_0166_`` runs over the output pin of ``spare_r06c08_nand2``,
which then had no net, and the router has no access to that pin until the
wire moves. Every one of these nets lay on Metal1 to Metal3 in release 1.1.

The revision changes five masks, and every other layer of the GDS equals
release 1.1's, fill included, which ``make compare-gds`` and sign-off's
``frozen`` class check.

.. list-table:: Layers changed by revision 1
   :header-rows: 1
   :widths: 25 25 50

   * - Layer
     - GDS layer
     - Change
   * - Metal1
     - 8
     - pin access, and metal fill near the new wires
   * - Via1
     - 19
     - new and removed vias
   * - Metal2
     - 10
     - new and removed wires, and metal fill near them
   * - Via2
     - 29
     - new and removed vias
   * - Metal3
     - 30
     - new and removed wires, and metal fill near them

Spares left near the register bank
----------------------------------

After revision 1, cluster r06c08 keeps its inverter (on its tie-low net) and a
free tie-hi, r06c09 its inverter and flop, and r06c07 its inverter, its buffer
of drive 4 and a free tie-hi. Clusters r05c08 and r07c08, about 200 µm south
and north of the register bank, each keep an inverter, a NAND2 and a buffer of
drive 2. The nearest free multiplexers are those of r04c09 (2177, 1334) and
r05c07 (1794, 1426), and the nearest free NOR2 that of r04c08 (1994, 1227),
all in µm.

Raising REVISION again
----------------------

Revision 2 (``REVISION`` = 2) needs bit 0 back at the old value and bit 1
raised at 0x0C. Move the ``S`` input of ``spare_r06c09_mux2`` from
``revision_block_n`` to the cluster's tie-hi net ``spare_r06c09_high``, so that
the multiplexer always passes ``read_data_0_table``. Then wire the multiplexer
of cluster r04c09 into bit 1 as revision 1 wired bit 0: its ``A1`` takes the
old bit 1, moved from ``u_core/read_data[1]`` onto the output of
``u_core/u_register_bank/_0660_``, its ``A0`` takes ``revision_decode``, its
``S`` takes ``revision_block_n``, and its output drives ``u_core/read_data[1]``,
which ``u_core/_743_`` reads. Revision 3 keeps bit 0 as it is and adds bit 1
in the same way. Each later revision starts from the previous revision's final
database, patches ``REVISION`` in the register bank, the model and the
testbench, and derives its own count of changed nets for its sign-off.

Metal revisions of release 2.0
------------------------------

Release 2.0 places the spare clusters again on the same 200 µm grid, with the
same cells, and no spare is in use. A revision of release 2.0 starts from its
final database and follows revision 1's three steps, with a change script of
its own:

#. A script in ``eco/`` copies release 2.0's final database into the
   revision's folder, reconnects the spare cells, takes the wires off every
   net whose pins change and writes ``revision_edit.odb``,
   ``revision_edit.def`` and the list of changed nets ``revision_nets.txt``
   there, as ``eco/revision_edit.tcl`` of tag ``v1.2`` does.
#. ``make revision-route REVISION_DIR=<folder>`` routes the changed nets on
   Metal2 and Metal3 with every other wire held (``eco/route_revision.py``),
   and writes the revision's final database with ``eco/revision_final.tcl``,
   which stops on any net over the antenna rules.
#. The GDS is made from the revision's DEF by the release's seal ring and fill
   scripts, and ``make compare-gds CHANGED_GDS=<folder>/final.gds`` shows that
   every layer outside ``CHANGED_LAYERS`` equals release 2.0's, fill
   included.

The revision is signed off with a configuration of its own, as
``signoff/rotator_rev1.toml`` of tag ``v1.2`` was, at both core clocks:
release 2.0's limits of each grade, a ``[frozen]`` section against release
2.0's final database that allows no cell to be added, removed, moved or
resized and names the changed layers and the count of changed nets, and the
patched testbench and model if the change is visible to software. A revision
that software can see raises ``REVISION``, which release 2.0 drives from
constants in the register bank's read multiplexer, so its change script finds
the read data bits of address 0x0C in release 2.0's final netlist and
rewires them on spares as revision 1 did.

.. list-table:: Spare clusters nearest the register bank in release 2.0 (run grade-5's placement)
   :header-rows: 1
   :widths: 14 14 14 16 42

   * - Cluster
     - x (µm)
     - y (µm)
     - From the bank (µm)
     - Cells
   * - r06c08
     - 1994.16
     - 1627.29
     - 68
     - inverter, NAND2, NOR2, tie-hi, tie-lo
   * - r06c07
     - 1795.25
     - 1625.02
     - 132
     - buffer of drive 4, inverter, NAND2, tie-hi, tie-lo
   * - r05c08
     - 1995.17
     - 1426.95
     - 204
     - buffer of drive 2, inverter, NAND2, tie-hi, tie-lo
   * - r07c08
     - 1995.17
     - 1827.63
     - 219
     - buffer of drive 2, inverter, NAND2, tie-hi, tie-lo
   * - r05c07
     - 1794.32
     - 1426.32
     - 234
     - scan flop, multiplexer, inverter, NAND2, tie-hi, tie-lo
   * - r07c07
     - 1794.00
     - 1827.63
     - 247
     - scan flop, multiplexer, inverter, NAND2, tie-hi, tie-lo
   * - r06c09
     - 2194.88
     - 1625.40
     - 268
     - scan flop, multiplexer, inverter, NAND2, tie-hi, tie-lo

The distance is from the mean place of the register bank's 755 cells,
(1926.9, 1619.1) µm in run grade-5's placement. The release run places the
design again, so take the figures of its ``make spare-list`` before a change.
