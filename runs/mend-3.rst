mend-3: a frame of one edge at once after rst_n, laid out anew
===============================================================

Run mend-3 laid out the RTL of commit 7c82757 from an empty build folder in a
clone of its own at commit fc3a21d, with the flow of run mend-2, and signed the
final database off with ``signoff/rotator.toml`` at 85 MHz::

  make gds
  make signoff SIGNOFF_NAMES=rotator

As in run mend-2, the flow builds the database with the 100 MHz constraints of
``flow/config.mk``. The excerpts are in ``runs/mend-3/``.

Cause and fix
-------------

The SPI slave leaves reset when ``rst_n`` rises, and the register bank one to
three core cycles later, when its reset synchronizer lets it go. The bank's
two-flop synchronizer of ``spi_cs_n`` was reset with the bank and held high, so
it sampled ``spi_cs_n`` only from the bank's first cycle on. A frame that
started at once after ``rst_n`` and ended after one edge, 30 ns later, could
be over before that. The bank then saw no end, did not toggle the frame epoch,
and the slave counted the next frame on from 1. The next frame's command came
one bit late, and its write landed in another register with shifted data, or
was lost. With ``WIDTH`` = 0x000E the write became ``CONTROL`` = 0x0007, which
holds the core and both ports in reset.

The synchronizer of ``spi_cs_n`` is now not reset (its reset pin is tied
high), so that in the bank's first cycle it already shows ``spi_cs_n`` as it
was one cycle before. The bank leaves reset at most two core edges after the
first edge that follows the rise of ``rst_n``. The next edge after that first
one comes at most 23.5 ns after the rise at 85 MHz, while a frame keeps
``spi_cs_n`` low for at least 30 ns before its first edge, so the bank always
sees the frame's low and its end. ``select_previous`` still resets high, so
the bank never marks an end that it did not see, and a frame that is running
when the bank leaves reset gets its snapshot in the bank's first cycle.

A first attempt reset the synchronizer low, so that the bank took its reset
as part of a frame and marked an end at the first high. It passed the register
port bench, but CI's locked testbench failed in test ``reset_sweep`` (register
02 read 0000 after a swept ``rst_n``). With no frame at reset, that end came
up to six core cycles after the bank's release and could toggle the epoch after the
first edge of a frame that started 30 to 40 ns after ``rst_n``, which is how
the test starts its first read. The failing run was not traced further, and
that RTL was not laid out.

A frame that ``rst_n`` cuts, and that goes on with an edge after ``rst_n``
rises, has no 30 ns of its own. The interface now asks for ``spi_cs_n`` low
for at least 30 ns after the rise in that case, as at the start of a frame.

Benches
-------

The register port bench sends, at 20 phases of ``rst_n`` against
``clk_core``, a frame of one edge at once after ``rst_n`` (``spi_cs_n`` falls
1 ps after the rise, the edge comes 30 ns later, and ``spi_cs_n`` rises 1 ps,
10 ns or 20 ns after it) and a frame that ``rst_n`` cuts, with an edge 5 ns
after the rise and ``spi_cs_n`` rising at 30 ns. After each, a write of
``WIDTH`` must land whole, and ``CONTROL`` and ``WIDTH`` must read back. A
read frame at once after ``rst_n``, with a busy input held over the reset,
must show it in ``STATUS``. With the synchronizer reset with the bank, as in
run mend-2, the bench fails at 85 MHz at phases 10 to 18 of both kinds of
frame, and passes at 100 MHz, where the bank leaves reset sooner
(``unit_benches.txt``)::

  ERROR            994504409 rst_n at phase 10 of 20, frame after rst_n, spi_cs_n rising 0.001 ns after the edge: next frames failed

Both this fault and a bank whose ``select_previous`` resets low, which takes
no snapshot when it leaves reset during a frame, are failing cases of
``make unit-bench-fails``. ``make unit-bench`` passed all nine runs.

A probe in a scratch copy of the bench, not committed, raised ``spi_cs_n``
of the cut frame 10 ns after ``rst_n`` instead of 30. It failed at 85 MHz at
phases 10 to 12, and passed at 15 ns. The 30 ns of the interface leaves
margin for the synchronizers' metastability, which the simulation does not
show.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed at commit fc3a21d
in 2,228 s. The locked testbench passed all 18 runs with 953, 100 and 20,495,
as before.

Stages
------

Every stage ran once, with no stop (``stage_times.txt``). Detailed routing
ended with no violation after 2,941 s, its antenna rounds leaving none. The
ECO rounds read, each on the wires that it starts from (``eco_rounds.txt``):

=======================================  ===============  ===============  ===============  ============
Database at 10.0 ns                      Setup, slow      Hold, slow       Hold, fast       Cells changed
=======================================  ===============  ===============  ===============  ============
Clock tree stage, placement estimates    +0.197 ns        +0.089 ns        +0.048 ns
Global route                             +0.315 ns        +0.082 ns        +0.029 ns
Routed, first ECO round                  +0.470 ns        −0.079 ns        −0.066 ns        73
Second round                             +0.474 ns        +0.087 ns        +0.042 ns        4
Third round                              +0.472 ns        +0.036 ns        +0.050 ns        2
Fourth round, after the clock edges      +0.474 ns        +0.090 ns        +0.051 ns        0
Final database                           +0.477 ns        +0.071 ns        +0.050 ns
=======================================  ===============  ===============  ===============  ============

The clock edge stage moved three registers of the parity fill's word gate onto
two buffers beside them and routed again. Every ECO round routed the 3,140 to
3,242 nets that lose their wires when the antenna diodes are set aside, with
one or two antenna rounds of 750 to 1,300 s each, so the four rounds and the
clock edge stage took 90 minutes. The GDS stages ``gds_fill`` and
``gds_metal_fill`` took 1,299 s and 795 s.

Sign-off
--------

``make signoff SIGNOFF_NAMES=rotator`` on the final database ended, and every
own check and failing case after it passed (make exited 0)::

  SIGNOFF PASS rotator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(``signoff_final.txt``, ``own_checks.txt``). ``runs/signoff.csv`` holds its
figures. Against run mend-2 at 85 MHz:

=====================================  =====================  =====================
Figure                                 Run mend-2             Run mend-3
=====================================  =====================  =====================
Setup, all endpoints and corners      0.410 ns               0.397 ns
Hold, fast corner                      0.052 ns               0.050 ns
Power on the workload                  46.68 mW               46.70 mW, goal 48
Cells, sign-off's size count           51,620                 51,597
Wire length                            5.454 m                5.491 m
Crossing check                         20 of 20 items         20 of 20 items
=====================================  =====================  =====================

The draw's survivors are 27, 28, 30, 105 and 108, the same as in run mend-2.
The RTL change gave no new survivor.

Not run
-------

``signoff/rotator_100mhz.toml`` was not run on this database. The extra-rules
DRC, the hand-off views, the pad list, the scan order and the timing reports
were not made from it, so the integration notes still give release 1.2's. The
register setup, output bus and clock slew figures of sign-off's report were
not copied into this record. The synchronizers' metastability cannot be shown
by a simulation without delays.
