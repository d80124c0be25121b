release-2: release 1.0 again, with every own check passing
==========================================================

Run release-2 is ``make signoff`` in a fresh clone of commit 74ae939 with an
empty build folder, on eight threads for the stages after placement. It ran
without a stop from 03:20 to 06:09, 2 hours 48 minutes in all. The tool's
verdict (excerpt in ``runs/release-2/summary.txt``)::

  SIGNOFF PASS rotator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Commit 74ae939 differs from release 1.0 (commit 4acdaff, run release-1) in the
current density check, which now solves the supply networks again with one
join per cell supply terminal (run supply-1), in the empty list of open items,
in the timing reports' output bus line and in the documents. It changes no RTL,
constraint or flow stage, and the run repeated release-1 exactly. Every stage
report has the same figures, ``runs/signoff.csv`` came out unchanged, the
layout picture is the same file, and KLayout's layout compare finds the two
final GDS files identical. The files themselves differ in 2,430 of their
359,381,008 bytes, the write dates.

Own checks
----------

Every own check and its failing case passed (``runs/release-2/own_checks.txt``).
The DC current density check, the one miss of release-1, reads (excerpt in
``runs/release-2/current_density.txt``)::

  solve_supply: VDD: 111227 of 305031 terminals joined at one node, 855186 resistors left (4.8 s)
  solve_supply: VDD: sources supply 67.002 mA, worst node residual 0.187 nA (28.0 s)
  Metal1     cell pin      39556     0.4443       1 mA/um   (365.35, 2014.74)       0.4443
  Metal1     wire         401781     0.2560       1 mA/um   (341.40, 2060.10)       0.2560
  check_current_density: all passed

Its second failing case, a cell that draws 20 mA, failed on that cell's Metal1
rail as intended.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - release-1
     - release-2
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Own checks
     - current density failed
     - all passed
   * - VDD Metal1 at cell pins, ratio to the limit
     - 1.076, 3 segments over
     - 0.444
   * - VDD Metal1 rails
     - 0.848
     - 0.256
   * - VSS Metal1 at cell pins and rails
     - 0.828 and 0.591
     - 0.281 and 0.219
   * - Worst other layer, via or feed point
     - 0.224 (TopVia1)
     - 0.228 (TopVia1)
   * - Setup slow and hold fast (ns)
     - 0.246 and 0.055
     - 0.246 and 0.055
   * - Static drop, VDD and VSS
     - 0.98% and 0.94%
     - 0.98% and 0.94%

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - release-1
     - release-2
   * - Synthesis to stitched placement
     - 11 min
     - 8 min
   * - Clock trees
     - 2.5 min
     - 2.5 min
   * - Global route with antenna and timing repair
     - 11.5 min
     - 10.5 min
   * - Detailed route
     - 34 min
     - 31.5 min
   * - Extraction and two ECO rounds
     - 26 min
     - 22 min
   * - Final database and stage reports
     - 4 min
     - 3 min
   * - GDS, seal ring and fills
     - 31 min
     - 30.5 min
   * - Sign-off
     - 51 min
     - 49 min
   * - Own checks
     - 5 min
     - 9 min

The own checks take four minutes more, since the current density check and
its second failing case write and solve the supply networks.

Hand-off views
--------------

After the run, the clone was brought to commit fb61e54, which changes no
stage's input, and ``make views timing-reports views-outside-fails pad-list
scan-order`` ran on the same build folder in 3 minutes (excerpt in
``runs/release-2/views.txt``). The LEF, netlists and timing models are the same
files as release-1's. The constraints and the SPEF files differ from them only
in the date line, and the timing reports have the same lines. Yosys read each
timing model and found the cell with its 54 port bits, and KLayout read the
abstract and the GDS, both 4,790.40 by 3,054.24 µm::

  read back by yosys: rotator_slow.lib, blackbox rotator with 54 port bits
  read back by klayout: rotator.gds, top cell rotator, 4790.40 by 3054.24 um, 404 cells
  read_views_outside: all passed

The read-back failed, as intended, on a slow timing model whose cell was
renamed.

What was not run
----------------

The kit's antenna deck without its diode credit was not run again, since the
layout is identical to release-1's, where it found one net at a ratio of
200.34 against 200. Sign-off's extra DRC rules stay left out, as at a release
above 10,000 cells. The ECO stage's design repair still counts antenna diodes
as fanout and adds buffers that sign-off does not ask for. The output bus
window still depends on the board's ``ob_clk_src`` duty cycle and edges, which
the customer has not yet accepted (Band rotator design review, finding O3).
