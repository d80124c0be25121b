rev1-1: metal revision 1 on release 1.1
=======================================

Run rev1-1 is ``make signoff-revision`` at commit 27c6536, in the working
build folder, on eight threads for routing. The build folder held a copy of
run release-6's build of release 1.1. Its stage stamps hash each input's path
with its contents, so they were written again for this checkout's paths
without running a stage; the GDS stages of release 1.1 then ran once more and
gave a GDS equal to release-6's on all 57 layers (``make compare-gds``'s
script with no layer skipped). The revision's stages, its sign-off and its own
checks ran from 09:01 to about 10:35 (stage times in
``runs/rev1-1/stage_times.txt``). It is not the release run of release 1.2,
which is one ``make signoff`` from a clean checkout.

The tool's verdict (excerpt in ``runs/rev1-1/summary.txt``)::

  SIGNOFF PASS rotator_rev1: 30 passed; not applicable: rebuilt, levels, faults, record
  figures: bench_records_per_kcycle=953 bench_out_busy_pct=100 bench_bist_cycles=20495 synth_cells=52976 die_area_um2=1.4631e+07 core_area_um2=9.5619e+06 cell_area_um2=1.1157e+06 wire_length_um=5.5547e+06 power_mw=45.307 period_ns=11.764 setup_slack_ns=0.49295 hold_slack_ns=0.034273 timed_endpoints=59081 exceptions=17 excepted_endpoints=4582 max_delays_ns=93.528

The bench ran the patched testbench, which reads 1 at 0x0C and 0 at every
address from 0x0D to 0x7F, and ``rtl`` and ``equiv`` compared the final
netlist with the patched register bank and with its synthesis. ``goals``
passed the power goal of 48 mW and the revision's own goals.

The change
----------

The read multiplexer's old bit 0 (``_0677_``, now on net
``read_data_0_table``) goes through ``spare_r06c09_mux2``, whose select is a
NAND2 of read address bits 2 and 3 and whose other input decodes bits 6:4 and
1:0 with two NAND2 and a NOR2. Every address with bits 3:2 both one is
unmapped, so the old bit is 0 there and the multiplexer gives 1 at 0x0C alone.
The patched RTL was synthesized only for sign-off's equivalence check; its
register bank maps to other gates than release 1.1's, so the changed logic was
found in the placed netlist's read multiplexer and not by a net-by-net
comparison with the new synthesis. Two plans came before this one, and both
were dropped after a review and a first routing (findings M1, M2 and M5 of
the design review): one took bits 6:4 from ``_0141_``, which already drives
eight loads and has a Metal4 jog, and the first routing of the present plan
stopped with two shorts at ``spare_r06c08_nand2``'s output pin, under the
Metal2 wire of ``_0166_``.

Sign-off's ``frozen`` class (``runs/rev1-1/frozen.txt``)::

  PASS  frozen       16 of 16 items passed
  base_layers, placement, ports, pins, pin_order, outline, clock_tree: 0 changes
  layer/Cont, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 16

The routing stage held 2,976 nets within 60 µm of the change as special
wiring, routed the 16 nets in 181 s with no violation left, and spliced their
wires into the database. After the run, the stage gained a check that every
new wire lies in the area of held wires, since outside it the scratch
database shows no other net. Run again on the run's inputs it wrote the same
database and DEF byte for byte and passed. With the area shrunk by 20 µm on
each side it failed, as it should::

  revision routing: FAIL: u_core/u_register_bank/revision_bits_5_4_set has a Metal3 wire at (1792.22, 1624.88) outside the area of held wires The antenna check of the final stage found no net
over the rules, and neither did the kit's antenna deck without its diode
credit, run on the revision's GDS as for run release-6: no marker in 31
categories, in 25 minutes (``runs/rev1-1/antenna_strict.txt``). The new wires
add 2.0 mm, most on Metal3
(``runs/rev1-1/nets.txt``):

.. list-table:: Longest changed nets (µm)
   :header-rows: 1
   :widths: 52 24 24

   * - Net
     - Release 1.1
     - Revision 1
   * - ``u_core/read_address[3]``
     - 110.7
     - 334.3
   * - ``u_core/read_address[2]``
     - 50.3
     - 306.2
   * - ``u_core/read_data[0]``
     - 41.5
     - 262.4
   * - ``read_data_0_table``
     - new
     - 247.2
   * - ``revision_decode``
     - new
     - 212.1
   * - ``revision_bits_5_4_set``
     - new
     - 208.4

Layers and fill
---------------

``make compare-gds`` passed: 40 layer and datatype pairs of the GDS equal
release 1.1's, with the five changed layers skipped, the front-end Activ and
GatPoly fill and the metal fill of Metal4 to TopMetal2 among them
(``runs/rev1-1/compare_gds.txt``). The same script with no layer skipped
fails on seven pairs, all on the five changed layers, and finds the other 50
equal (``runs/rev1-1/layers.txt``). Every difference lies between x = 1765 and
2220 µm and y = 1578 and 1684 µm, around the register bank and the three spare
clusters (``runs/rev1-1/changed_areas.txt``, from
``runs/rev1-1/changed_areas.py``), so the fill scripts, run again on the whole
die, changed fill only near the new wires.

.. list-table:: Changes on the five layers against release 1.1
   :header-rows: 1
   :widths: 30 20 20 30

   * - Layer
     - Pieces
     - Area (µm²)
     - Note
   * - Metal1
     - 6
     - 0.05
     - via landings at pins; fill equal
   * - Via1
     - 16
     - 0.53
     -
   * - Metal2
     - 84
     - 107.7
     - and 159 fill pieces, 352.8 µm²
   * - Via2
     - 122
     - 4.40
     -
   * - Metal3
     - 58
     - 392.1
     - and 737 fill pieces, 1,291.1 µm²

Timing
------

Every stage report of the final database gives release 1.1's figures (slow
setup 0.745 ns, output bus 1.000 and 0.081 ns slow) but fast hold, 0.034 ns
against 0.033 ns. In
sign-off the chip's worst hold path, ``band_rows[0]`` to ``load_rows[0]`` in
the register bank's neighbourhood, moved from 0.0332 to 0.0343 ns. The read
path of bit 0, timed by ``runs/rev1-1/read_path.tcl``
(``runs/rev1-1/read_path.txt``):

.. list-table:: Paths through u_core/_745_/A1 into the SPI shift register (ns)
   :header-rows: 1
   :widths: 52 24 24

   * - Path
     - Release 1.1
     - Revision 1
   * - Setup, ``spi_sclk``, slow corner
     - 44.661
     - 43.944
   * - Setup from ``clk_core`` against its maximum delay, slow corner
     - 9.209
     - 8.343
   * - Hold, ``spi_sclk``, fast corner
     - 0.549
     - 0.499

The hold slack falls because the new select path from ``command[2]`` through
``spare_r06c09_nand2`` is shorter than the old decode; the review had expected
it to rise.

Own checks
----------

Every own check of the revision and each failing case passed on the revision's
database and GDS (``runs/rev1-1/own_checks.txt``): the netlist read-back and
its case, the scan checks on the final netlist with both cases, the scan shift
simulation with its two cases, the four-state simulation and its case, the
routing layers and their case, the current density on the revision's own
IR results with both cases, the pad list and its case, the scan order and its
case, the GDS comparison with its two cases, and the release 1.2 bench on
release 1.1's register bank, which fails on ``REVISION after a write:
register 0c reads 0000, expected 0001``.

Views
-----

``make revision-views`` ran after the run on the same build folder and wrote
the hand-off views, timing reports and spare list of the revision
(``runs/rev1-1/views.txt``, ``runs/rev1-1/timing.txt``). Every view was read
back, by OpenROAD and by Yosys and KLayout. The SPEF has 569 drivers without
parasitics, where release 1.1's has 574, since the five spare outputs that
the revision uses now have wires. The timing reports give release 1.1's
figures in every mode and corner but fast-corner hold, 0.034 ns against
0.033 ns.

What was not run
----------------

The release run of release 1.2 was not made, so the revision has not yet been
built by one ``make signoff`` from a clean checkout. Sign-off's DRC
with the kit's extra rules was not run on the revision's GDS. The floorplan
checks were not run on the revision, whose placement ``frozen`` compares with
release 1.1's.
