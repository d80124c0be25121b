release-1: release 1.0 from a clean checkout
============================================

Run release-1 is ``make signoff`` in a fresh clone of commit 4acdaff with an
empty build folder, on eight threads for the stages after placement. It ran
without a stop from 22:40 to 01:39, 2 hours 59 minutes in all. The tool's
verdict (excerpt in ``runs/release-1/summary.txt``)::

  SIGNOFF PASS rotator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The flow stages repeated the figures of run eco-7 up to the route and the
scratch tries of the ECO fix described there. The two ECO rounds gave 14
endpoints a delay cell in the first round, and the second round changed 2
cells.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis to stitched placement
     - 11 min
   * - Clock trees
     - 2.5 min
   * - Global route with antenna and timing repair
     - 11.5 min
   * - Detailed route
     - 34 min
   * - Extraction and two ECO rounds
     - 26 min
   * - Final database and stage reports
     - 4 min
   * - GDS, seal ring and fills
     - 31 min
   * - Sign-off
     - 51 min
   * - Own checks
     - 5 min

Sign-off's figures
------------------

Sign-off read 0.246 ns of setup at the slow corner and 0.055 ns of hold at the
fast corner, as the final stage's reports did. Grid, drop and clock items,
which runs signoff-5 and eco-7 failed or left open, all pass: every supply pin
is on its net, the static drop is 0.98% on VDD and 0.94% on VSS, and no clock
pin is over 150 ps at any corner. Routing (5 of 5), LVS (26 of 26) and DRC
(3 of 3) pass.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - signoff-5
     - release-1
   * - Verdict
     - SIGNOFF FAIL, grid, ir, slack, electrical failed, clocks open
     - SIGNOFF PASS
   * - Setup, slow (ns)
     - 0.235
     - 0.246
   * - Hold, fast (ns)
     - 0.028
     - 0.055
   * - Output bus setup and hold, slow (ns)
     - 0.768 / 0.096
     - 0.816 / 0.098
   * - Clock slew, typical
     - 181.6 ps at one pin
     - pass
   * - Supply pins on no net
     - 10
     - 0
   * - Static drop, VDD
     - not run
     - 0.98%
   * - Cell area (mm²)
     - 1.112
     - 1.113
   * - Power (mW)
     - 93.97
     - 94.04

Own checks
----------

Every own check and its failing case passed except the DC current density
check (excerpt in ``runs/release-1/current_density.txt``)::

  FAIL: VDD Metal1 cell pin at (733.855, 2014.405): 1.076 mA/um over the limit of 1 mA/um
  FAIL: VDD Metal1 cell pin at (733.990, 2015.200): 1.076 mA/um over the limit of 1 mA/um
  FAIL: VDD Metal1 cell pin at (762.740, 2014.000): 1.005 mA/um over the limit of 1 mA/um
  Metal1     wire         401781     0.8477       1 mA/um   (407.47, 2014.74)       0.8477

All three segments lie on the VDD rail at y = 2014.74 µm, which the two rows
under the read-data pins of ``u_edge_h0_m0`` share. Those rows hold the
macro's capture registers, which the placement stage packs against its pins, its tie
cells and the macro clock buffer ``clkbuf_macro_3`` (``sg13g2_buf_16``). The
rail reaches Via1 every 75.6 µm, and the drop solver carries up to 0.28 mA
through nodes on the cell pins beside the rail, whose narrow width the check
takes. In run signoff-4, before the capture registers moved, the worst ratio
was 0.69. Every other layer, via and pad feed point stays at 0.23 of its limit
or below, and VSS passes with 0.83 at most. The miss stays in
``signoff/pending``; the fix is denser Via1 stacks or a Metal2 strap over those
rows, or capture registers spread over more rows, and it needs a new run from
the power grid or placement stage. Run supply-1 later traced the figures to the
drop solver's joins of each cell terminal across the rail, and the check now
solves the supply networks again with one join per terminal.

The checks of the release were the floorplan, the die outline, the scan
chains, the scan shift simulation and the four-state simulation of the final
netlist, the routing layers, the current density, the pad list and the scan
order, each with its failing case.

Hand-off views and timing
-------------------------

After the run, the clone was brought to commit 60e69fd, which changes no
stage's input, and ``make views timing-reports`` ran on the same build folder
with every stage kept by its content stamp. The views were read back as in
run handoff-1 (excerpt in ``runs/release-1/views.txt``)::

  read back rotator.lef: macro rotator, 4790.40 by 3054.24 um, 54 pins
  read back rotator.v: 70422 instances, 66651 nets
  read back rotator_slow.spef: 66596 nets annotated of 66651, 326 drivers without parasitics

The timing reports (excerpt in ``runs/release-1/timing.txt``) show no failing
endpoint in any mode or corner. Commit 60e69fd fixed their output bus line,
which counted the window from the wrong ``ob_clk`` edge and printed 6.208 to
−1.176 ns at the slow corner before the fix, where the stage report gave 1.208
to 3.824 ns. The pad list matches the specification's pad order on all four
edges, and the scan order file matches the stitching stage's record.

Antenna rules without diode credit
----------------------------------

Sign-off's antenna class and the kit's antenna deck credit a diode that only a
higher metal joins. After the run, the kit's antenna deck was run on the
release GDS in a scratch folder with that credit taken away (27 minutes, not
part of the flow). It reports one net, two input gates of
``u_core/u_sweep/u_active_list/_13988_`` (``sg13g2_nand2_1``) at a cumulative
ratio of 200.34 on Metal5 and above, against a limit of 200. No other gate is
reported. The kit's deck with its diode credit passes this net, and it is not
in ``signoff/pending``.

Comparison with the README
--------------------------

Every figure of the README's status and targets table was taken from this
run's logs, reports and ``runs/signoff.csv``, except the synthesized count by
unit and the starting utilization (runs route-4 and route-5, same RTL and
synthesis script) and the bench's mutant and coverage figures (run bench-5,
whose throughput and BIST figures sign-off's bench class read again here).

What was not checked
--------------------

The GDS copy among the views was compared byte for byte with the judged GDS
but not read back. No tool outside OpenROAD read the LEF, Liberty or SDC
views. The own
current density check fails as described. The output bus window still depends
on the board's ``ob_clk_src`` duty cycle and edge rate, which the customer has
not yet accepted.
