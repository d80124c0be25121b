mend-1: the reset crossings, the SPI hand-off and the end-of-row cycle, laid out anew
=====================================================================================

Run mend-1 laid out the mended RTL of commit 76cdde7 from an empty build folder
in a clone of its own, with the flow of commit 9965439, and signed the final
database off with ``signoff/rotator.toml`` at 85 MHz::

  make gds
  make signoff SIGNOFF_NAMES=rotator

The flow builds the database with the 100 MHz constraints of
``flow/config.mk``, as for the speed grade, and ``signoff/rotator_100mhz.toml``
judged it after the record at 85 MHz. The excerpts are in ``runs/mend-1/``.

Causes and fixes
----------------

Release 1.2 asserted the input and output port resets asynchronously in the
bus domains. The output port reset cleared the FIFO's read side at any phase
of ``ob_clk_src``, and ``send`` fell at that time into ``credit_count``,
``bus_valid`` and the beat registers, which ``rst_n`` alone resets. The input
port reset cleared the write side and its occupancy in the same way under
``outstanding`` and ``bus_credit``. Each port reset is now a two-flop
synchronizer in its bus domain, whose output clears the port on clock edges,
and a plain enable in the core domain. A cleared side drops what it would write
and reads and drops one FIFO entry a cycle, so no FIFO pointer is reset by a
soft reset. The output port's core side stays clear until the bus side's clear
has come back through a synchronizer. The core reset is now requested by a
flop, and ``core_quiet`` holds the core's outputs to the FIFOs and the register
bank from one edge before the core logic reset falls.

The SPI slave cleared its edge count when ``spi_cs_n`` rose, and the enable of
the write hand-off at edge 24 came from that count, so a rise of ``spi_cs_n``
together with edge 24 raced the hand-off on untimed paths. The slave now
samples ``spi_cs_n`` on each edge like ``spi_mosi``, so that the rise is a hold
check at the flops that sample it, and restarts its count on the first edge
that finds the core's frame epoch changed. Only ``spi_miso`` is still cleared
while ``spi_cs_n`` is high.

The record builder took one FIFO word a core cycle, and an end-of-row word
spent that cycle without a record. The input port now holds each boundary word
until the next word, and writes an end of row that follows a boundary into the
boundary's entry.

The crossing entry of the soft resets is a synchroniser scheme now. Sign-off's
crossing check, run with it on the synthesized and scan-inserted database of
commit 6bfc27a, fails on the old paths (``crossings_before.txt``)::

  fail unlisted/func: 4 crossings with no [[crossing]] entry: u_core.u_register_bank.input_reset (clk_core)
    to u_core.u_clock_reset.u_input_port_reset.second_stage (ib_clk), u_core.u_register_bank.output_reset
    (clk_core) to u_core.u_clock_reset.u_output_port_reset.second_stage (ob_clk_src). ...

and on the mended design's clock tree database it passes 19 of 19 items
(``crossings_after.txt``).

Unit benches
------------

``make unit-bench`` passes all nine runs, and ``make unit-bench-fails`` all 23
failing cases (``unit_benches.txt``). The load rate bench measures, on a band of
1,024 rows by 192 columns with 64 records in every column, loaded at 85 MHz
with ``ib_clk`` at 100 MHz:

==========================================  ======================  =========================
Input port                                  Records per 1,000       End-of-row entries read
                                            core cycles
==========================================  ======================  =========================
Every end of row an entry of its own         924                     1,024
(the failing case, as release 1.2)
Merged with the boundary before it           999                     34 (the blank rows)
==========================================  ======================  =========================

The bus ports bench measured ``ob_valid`` sampled low at most 36.0 ns after
the core edge at which ``output_reset`` rises at 85 MHz (3.06 core cycles,
3.59 cycles of ``ob_clk_src``), within the interface's bound. The register port
bench wrote 120 frames whose ``spi_cs_n`` rose 0, 0.1 and 1 ns after edge 24,
and each landed whole once. In a simulation without delays the old slave also
passes that test, since its clear can only follow the edge there, so the test
guards the new structure and not the race. Timing covers the race.

The locked testbench passes every run at 85 MHz (953, 100 and 20,495, mutants
27 of 30 and 19 of 20). At 100 MHz its test ``bist`` fails, because its bands
come from one random stream that the chip's credit timing also draws from, and
seed 1 now gives the band meant to be sorting when BIST_START lands only two
records (``bench_bist_100mhz.txt``). The RTL of commit 6bfc27a fails the same
way at seed 66. The test and the two checks that it stops are in
``signoff/pending``.

Stages
------

The first run stopped in the clock tree stage::

  clknet_0_u_core\/input_bus_clock_regs split from 16 loads into 2 nets, its driver's net now 9 loads
  Error: cts.tcl, 3 splitting clknet_0_u_core\/input_bus_clock_regs gave its driver's net u_core\/input_bus_clock_regs 9 loads

The new registers of the input port had filled the driver's net to eight.
Commit f7516c1 splits that net in turn, and the stage then ended with 11 nets
split and +0.156 ns of setup at the slow corner at 10.0 ns. Global route read
+0.329 ns and 0.045 ns of hold at the fast corner. Detailed routing ended with
no violation after 2,468 s with its antenna rounds.

The second ECO round then stopped in the design repair::

  antenna diodes set aside for the design repair: 4090
  [ERROR EST-0104] inconsistent parasitics state

Taking the diodes off their nets leaves their parasitics stale, and only a
round that had put a delay cell in before had refreshed the timer. Commit
7a954a0 reads the extracted wires again after setting the diodes aside, and
the run went on from the first ECO round, which it repeated with the new
script (``eco_rounds.txt``). A change to ``flow/common.tcl`` on the way made
every stage from the floorplan run again, and was taken back before placement
ran, so the placed database and every later stage were kept.

The ECO rounds read, each on the wires that it starts from (``eco_rounds.txt``):

=======================================  ===============  ===============  ===============  ============
Database at 10.0 ns                      Setup, slow      Hold, slow       Hold, fast       Cells added
=======================================  ===============  ===============  ===============  ============
Clock tree stage, placement estimates    +0.156 ns        +0.116 ns        +0.032 ns
Global route                             +0.329 ns                         +0.045 ns
Routed, first ECO round                  +0.481 ns        −0.078 ns        −0.032 ns        34
Second round                             +0.479 ns        +0.120 ns        +0.053 ns        0
Third round                              +0.501 ns        −0.087 ns        −0.035 ns        44
Fourth round, after the clock edges      +0.478 ns        +0.073 ns        −0.006 ns        2
Final database                           +0.471 ns        +0.116 ns        +0.052 ns
=======================================  ===============  ===============  ===============  ============

The third round read hold misses on the second round's extraction, although the
second round had changed no cell. Why the two extractions of the same layout
differ was not traced.

Clock edges
-----------

Sign-off of the first final database passed every class that it reached, 22
of them with gatesim, power and macros, and failed the clocks class alone
(``signoff_first.txt``)::

  fail slew/func/typ_1p20V_25C: 215.43 ps (at most 150), u_core/u_sweep/u_parity_fill/in_word[22]$_DFF_P_/CLK; 3 of 8092 pins over

The three registers and a fourth hang on a level net of the parity fill word
gate's tree, 190 to 300 um from its ``sg13g2_buf_8``, which the clock tree
stage's far-register branches, from 300 um, leave alone. That run was stopped
before its DRC, LVS and IR classes. The clock edge stage of commit 739261c
finds register clock pins over 0.2 ns at the slow corner on the third round's
extracted wires, and moved the four onto three ``sg13g2_buf_4`` beside them.
A fourth ECO round put two delay cells at the hold endpoints that this moved.
On the final database no register clock pin is among the 41 slowest clock
pins at the slow corner, all of them clock gates at 0.165 ns and more.

Sign-off
--------

``make signoff SIGNOFF_NAMES=rotator`` on the final database took 3,159 s and
ended::

  SIGNOFF PASS rotator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every own check and failing case after it passed (``signoff_final.txt``,
``signoff_items.txt``, ``own_checks.txt``). ``runs/signoff.csv`` holds its
figures. Against release 1.2 (run release-7) at 85 MHz:

=====================================  =====================  =====================
Figure                                 Release 1.2            Run mend-1
=====================================  =====================  =====================
Setup, slow corner, registers          0.745 ns               2.182 ns
Hold, fast corner                      0.034 ns               0.052 ns
Output bus setup and hold, slow        1.000 and 0.081 ns     0.999 and 0.116 ns
Output bus setup and hold, fast        0.493 and 1.504 ns     0.479 and 1.516 ns
Clock slew, typical corner             113.5 ps               94.1 ps
Port registers from their mean         0.162 ns (buses)       0.294 ns (buses),
                                                              0.335 ns (shift)
Power on the workload                  45.31 mW               46.71 mW, goal 48
Static IR drop, VDD and VSS            0.25% and 0.29%        0.28% and 0.29%
Cells, sign-off's size count           52,967                 51,653
Wire length                            5.553 m                5.490 m
Load rate, unit bench band             924                    999
Crossing check, narrowed entries       fails                  19 of 19 items
=====================================  =====================  =====================

The setup figure rises because the flow builds the database at 10.0 ns. The
power is 1.40 mW above release 1.2's and within the goal. Run grade-5, with the
same clock tree and retimes but without this repair, read 46.01 mW, so the
repair's registers and the clock edge buffers take about 0.7 mW.

Sign-off at 100 MHz
-------------------

After the record above, ``signoff run signoff/rotator_100mhz.toml`` ran on the
same database without ``--record``, into a folder of its own
(``signoff_100mhz.txt``)::

  SIGNOFF FAIL rotator_100mhz (not signed off): 25 passed; failed: gatesim, record; open: bench, coverage, mutants; not applicable: frozen, rebuilt, levels, faults

Slack, clocks, electrical, power (49.41 mW against 53.9 mW), IR, routing, DRC
and LVS passed, with +0.471 ns of setup and +0.052 ns of hold. The gate-level
runs of test ``bist`` fail for the same reason as the bench's, and their two
items were added to ``signoff/pending`` after this run. The record class
fails because ``runs/signoff.csv`` has no row for the grade, which only a run
with ``--record`` writes.

What failed or went unchecked
-----------------------------

- ``signoff/rotator_100mhz.toml`` gave SIGNOFF FAIL on this database, on the
  locked testbench's test ``bist`` and on the record class, as above.
- A simulation without delays cannot show the race of ``spi_cs_n`` with edge
  24. The new structure turns it into the hold check of ``spi_cs_n`` against
  ``spi_sclk``, which sign-off's slack class times.
- The core reset can still change the SRAM macros' inputs in the cycle in
  which it falls, on paths that nothing times. No band reads a word that it
  has not written, so this does not matter to the function. The unit benches
  check ``core_quiet`` against the core logic reset, not the masking in the
  core top, which the locked testbench's core reset tests run through.
- The kit's extra DRC rules were not run on this GDS. The hand-off views, pad
  list, scan order and timing reports were not written again, so the
  integration notes still give release 1.2's.
- The layout was built with ``flow/common.tcl`` holding an unused diode
  procedure, which the tree no longer has. No stage called it. Every stage
  hashes that file, so ``make`` in run mend-1's build folder runs every stage
  again.
