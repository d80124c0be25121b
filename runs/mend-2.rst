mend-2: frames without spi_sclk edges, laid out anew
====================================================

Run mend-2 laid out the RTL of commit f1eecac from an empty build folder in a
clone of its own, with the flow of run mend-1 up to detailed routing and the
ECO and final stages of commit 5c7aef9, and signed the final database off with
``signoff/rotator.toml`` at 85 MHz::

  make gds
  make signoff SIGNOFF_NAMES=rotator

As in run mend-1, the flow builds the database with the 100 MHz constraints of
``flow/config.mk``. The excerpts are in ``runs/mend-2/``.

Cause and fix
-------------

The SPI slave restarted its edge count on the first edge that found the
core's one-bit frame epoch different from its own copy, and it took the copy
only on edges. The register bank toggled the epoch at every rise of
``spi_cs_n`` that it saw, also at the end of a frame in which ``spi_sclk`` did
not rise. After one such frame the epoch had toggled twice since the slave's
last edge and equalled its copy again, so the next frame's count ran on from
24, saturated at 25, and decoded no command or data edge. A write in that frame
was lost without a flag, and a read returned 0. Two such frames in a row
undid each other, three did the same as one.

The slave now hands its copy of the epoch to the core through a two-flop
synchronizer. Two cycles after the register bank sees ``spi_cs_n`` rise, it
toggles the epoch only if the copy equals it, that is, only if the slave took
an edge since the last toggle. A frame without edges leaves the copy unequal
and the restart pending. The two cycles cover a copy whose synchronizer
resolves a cycle later than the select's, in a frame whose only edge comes
with the rise of ``spi_cs_n``. The toggle now comes four to six core cycles
after the rise, against two to four before, and still ahead of the next
frame's first edge, which the interface's 100 ns gap and 30 ns setup put at
least 130 ns after the rise.

Benches and crossings
---------------------

The register port bench now sends one, two and three frames without edges,
each with ``spi_cs_n`` low for 200 ns and every gap at the 100 ns minimum,
before a write of ``WIDTH`` and before reads of ``WIDTH`` and ``ROWS``. On the
RTL before the mend it fails at one and at three frames in both grades, and
passes at two (``unit_benches.txt``)::

  ERROR            336433272 write of 0914 to 03 with spi_cs_n rising 50.0 ns after edge 24: landed none
  ERROR            338108272 read of register 03: got 0, expected 914

The bench hands the slave's copy of the epoch to the core 1.5 core cycles
late, the worst order of the two synchronizers, which a simulation without
delays never shows. A register bank that judges the copy in the cycle that
sees ``spi_cs_n`` rise passed the bench without that delay, and fails with it
on a frame aborted after its first edge, whose write then lands at ``CONTROL``.
That bank and one that toggles the epoch at every end are the two new failing
cases. ``make unit-bench`` passed all nine runs and ``make unit-bench-fails``
all 25 cases at commit f1eecac. The locked testbench gave 953, 100 and 20,495
at 85 MHz with 27 of 30 and 19 of 20 mutants caught, as before. At 100 MHz its
test ``bist`` fails as ``signoff/pending`` describes.

Sign-off's crossing check on the clock tree database passes 20 of 20 items,
and fails with the new synchronizer's entry taken out (``crossings.txt``)::

  fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_spi_slave.epoch_seen (spi_sclk)
    to u_core.u_register_bank.u_epoch_sync.first_stage (clk_core).

CI (``.ci/run`` in a fresh clone with an empty HOME) passed at commit d8825d0
in 2,021 s.

Antenna repair in the ECO
-------------------------

The first ECO round of the first run spent six antenna rounds, 2,378 s in
all, and ended with one violation (``antenna.txt``)::

  Net: net18184
    Pin:   u_core/u_memory/u_bucket_table_h1/u_capture_a_gate.u_cell/SCE (sg13g2_slgcp_1)
      Layer: Metal3
        Cumulative area ratio:  424.05
        Required ratio:  200.00 (Cumulative area) (VIOLATED)

The clock gate's scan enable pin lies at the edge of the half-density band in
front of the bucket table's pins. Its wire runs south into the band and joins
a Metal3 wire of 322 µm along the macro's edge. Every round put a diode 20 to
40 µm north in the crowded rows, and the router joined each to the net only
through a Metal4 jog, so none protected the gate at Metal3. Nine diodes were on
the net at the end. The run was stopped in the second round, which began the
same way.

Commit cc2fefd ends the antenna rounds once a round leaves as many violations
as the round before, and gives each pin that ``check_antennas`` still reports
a diode on the nearest free site, fixed there, and routes its net again. On
the first round's database one such diode, in the row below the gate, took
the violation to none. In the stage it placed three diodes and left no antenna
violation, but ``check_placement`` failed, because the detailed placer treats
the band's 50% blockage as a full one. Commit 2711b4e makes a band that takes a
diode a soft blockage, and the next stage put a filler over each diode,
because the placer had read the rows before the diodes were made. Commit
01044f2 legalises the locked design once more after the diodes, which passed
``check_placement`` after filler placement on the first round's database.

Nets without wires after a round that changed nothing
-----------------------------------------------------

With the pin diodes the flow ran to the GDS. The final stage's report then
read a hold miss of −0.027 ns at the slow corner at a BIST data pin of the
bucket table, which the fourth ECO round had read at +0.139 ns on the clock
edge stage's extraction, and sign-off's timing classes on that database,
run on their own, failed::

  FAIL  parasitics   0 of 3 items passed, 168 s
        fail slow_1p08V_125C: 3105 of 68622 loaded nets have no or partial parasitics (unrouted or open?): core_ib_data\[10\], ...
  FAIL  slack        57 of 60 items passed, 169 s
        fail hold/func/slow_1p08V_125C: -0.026799 ns (at least 0), u_core/u_memory_bist/u_table_b_march.data$_DFF_PN0_/Q
          to u_core/u_memory/u_bucket_table_h1/u_macro/B_BIST_DIN[22]; 1 of 18306 endpoints miss

The databases of the second and fourth ECO rounds, which changed no cell, had
3,105 signal nets without wires, those of the first and third none. Exactly
3,105 nets carry an antenna diode. The design repair sets the diodes aside and
connects them again, the incremental global route then drops the wires of
every net whose pins changed, and a round that changed no cell skipped the
detailed router. The third round therefore read an extraction without those
nets, saw hold misses down to −0.224 ns, and put in 73 delay cells. This also
explains the hold misses that the third round of run mend-1 read on the second
round's extraction, although the second round had changed nothing. Run
mend-1's fourth round changed two cells, so its final database was routed in
full.

Commit 5c7aef9 counts the nets without wires after the global route and runs
the detailed router when there are any, and the final stage now stops on a net
without wires. That check stopped on the fourth round's database (3,105 nets)
and passed on the third's. The run went on from the second ECO round. The
first round's database was kept and its stamp set to the new script's, since
that round changed 44 cells, ran the detailed router and left every net
routed, which the new script does alike. Its log is kept as
``logs/9_eco_first_round_01044f2.log`` in the build folder.

Stages
------

The clock tree stage, global route and detailed route ran once, with no
stop (``stage_times.txt``). Detailed routing ended with no violation after
2,836 s, its three antenna rounds leaving two nets for the ECO. The ECO rounds
of the run that made the final database read, each on the wires that it starts
from (``eco_rounds.txt``):

=======================================  ===============  ===============  ===============  ============
Database at 10.0 ns                      Setup, slow      Hold, slow       Hold, fast       Cells added
=======================================  ===============  ===============  ===============  ============
Clock tree stage, placement estimates    +0.162 ns        +0.104 ns        +0.046 ns
Global route                             +0.339 ns        +0.055 ns        +0.045 ns
Routed, first ECO round                  +0.462 ns        −0.110 ns        −0.022 ns        44
Second round                             +0.461 ns        +0.109 ns        +0.052 ns        0
Third round                              +0.462 ns        +0.109 ns        +0.052 ns        0
Fourth round, after the clock edges      +0.462 ns        +0.109 ns        +0.049 ns        1
Final database                           +0.462 ns        +0.098 ns        +0.052 ns
=======================================  ===============  ===============  ===============  ============

With every net routed, the second round read the same hold as the first
round's result, and the third round no longer found misses. Each round now
routes the 3,105 diode nets again, which takes about 15 minutes a round, and
each such route left one antenna violation that one antenna round cleared. The
clock edge stage found no register clock pin over 0.2 ns.

Sign-off
--------

``make signoff SIGNOFF_NAMES=rotator`` on the final database ended::

  SIGNOFF PASS rotator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(``signoff_final.txt``, ``signoff_items.txt``, ``own_checks.txt``).
``runs/signoff.csv`` holds its figures. Against run mend-1 at 85 MHz:

=====================================  =====================  =====================
Figure                                 Run mend-1             Run mend-2
=====================================  =====================  =====================
Setup, slow corner, registers          2.182 ns               1.868 ns
Hold, fast corner                      0.052 ns               0.052 ns
Output bus setup and hold, slow        0.999 and 0.116 ns     0.731 and 0.098 ns
Output bus setup and hold, fast        0.479 and 1.516 ns     0.410 and 1.510 ns
Clock slew, typical corner             94.1 ps                94.6 ps
Port registers from their mean         0.294 ns (buses),      0.300 ns (buses),
                                       0.335 ns (shift)       0.531 ns (shift)
Power on the workload                  46.71 mW               46.68 mW, goal 48
Static IR drop, VDD and VSS            0.28% and 0.29%        0.27% and 0.29%
Cells, sign-off's size count           51,653                 51,620
Wire length                            5.490 m                5.454 m
Crossing check                         19 of 19 items         20 of 20 items
=====================================  =====================  =====================

The output bus has 0.27 ns less setup at the slow corner than in run mend-1,
with the same constraints, from a different placement of the output port's
registers and tree. The window still holds only with the board source that
the README names.

Sign-off's mutant draw on the mended RTL has a new survivor
(``mutants.txt``)::

  survivor 108 (control): rtl/register_bank.sv:299: 'epoch_taken == frame_epoch' stuck at 1,
    in the logic of u_core.u_register_bank.frame_epoch

The locked testbench sends no frame without edges. The register port bench's
failing case ``unit_bench_spi_empty_frame`` is this mutant, and the bench
fails on it. The draw's control set now catches 18 of 20 mutants, against 19
before, and the whole set 27 of 30, within the limits of 14 and 26. Survivors
27, 28 and 30 are those that were 26, 28 and 29 before, which the memory
system bench catches, and survivor 105 is as before.

Not run
-------

``signoff/rotator_100mhz.toml`` was not run on this database. The extra-rules
DRC, the hand-off views, the pad list, the scan order and the timing reports
were not made from it, so the integration notes still give release 1.2's.
The race that the two-cycle wait covers cannot be shown by a simulation
without delays. The bench's late copy stands in for it.
