eco-5: a fanout buffer from the ECO stage's design repair
=========================================================

Run eco-5 is the ECO stage of ``make signoff`` started at commit 599a5f5 from a
clean checkout with an empty build folder. The stages before it form runs
cts-7, grt-6 and route-6 of the same make run. It is the first in-flow run of
the incremental ECO stage: the routed design is extracted in a stage of its
own, the ECO session reads the SPEF at sign-off's corners, repairs, and routes
only the nets that it changes.

Clean-run stages before the ECO, one corner loaded (stage reports)::

  6_cts slow  setup  0.184 ns, output bus setup 0.485, hold 0.158
  7_grt slow  setup  0.057 ns, output bus setup 0.477, hold 0.157
  7_grt fast  hold   0.029 ns, output bus setup 0.323, hold 1.512

The pad-net buffers of commit 599a5f5 took the output bus from −0.084 to
0.477 ns of slow setup on the global routes (runs grt-5 and grt-6). Detailed
routing (run route-6) ended with no violation in 22 minutes, and three antenna
rounds took the stage to 38 minutes. The ECO session then read, with both
corners loaded::

  routed, slow corner: setup 0.476 ns, hold -0.060 ns
  routed, fast corner: setup 3.986 ns, hold -0.058 ns

It changed 25 cells and routed them with no violation, and its own
timing ended at 0.452 ns of setup and 0.037 ns of hold. The final stage's
extraction then gave −0.418 ns at the slow corner, with −40.8 ns in all
(excerpt in ``runs/eco-5/timing_final.txt``)::

  8  0.197  1.239  0.970   6.249 ^ fanout17748/X (sg13g2_buf_1)
                          -0.418   slack (VIOLATED)

All 315 violating endpoints run through ``fanout17748``, one of twelve
buffers that the design repair added for fanout. Its net had eight gates and
two antenna diodes. The repair counts the diodes as loads, sign-off does not,
so the split was not needed, and the repair took the weakest buffer. The
estimate of the new net did not show the 0.197 pF that its routed wires
carry, so the timing repair that followed saw no miss. The ECO stage's design
repair now uses no buffer below drive 4 and no delay cell (commits 71f2e81 and
9f300c3). A first attempt barred only ``sg13g2_buf_1`` and ``sg13g2_buf_2``,
and a trial of the repair on route-6's database showed that it then took
``sg13g2_dlygate4sd3_1`` for the splits. With the delay cells barred too, it
takes ``sg13g2_buf_4``. The run was stopped in its GDS stages and continued
from the ECO stage with the change.

.. list-table:: After the ECO, extracted, one corner loaded
   :header-rows: 1

   * - Check
     - Slow (ns)
     - Fast (ns)
   * - Setup at registers and macros
     - −0.418
     - 4.041
   * - Hold at registers and macros
     - 0.100
     - 0.028
   * - Output bus setup
     - 0.768
     - 0.408
   * - Output bus hold
     - 0.096
     - 1.511

The output bus window opens at both corners on the routed wires. Every edge
macro's read path has 1.39 to 1.51 ns of slack at the slow corner, with the
capture clock within 0.19 ns of the macro's.

What was not checked: the antenna diodes still count towards fanout in every
stage's design repair, so the earlier stages add buffers that sign-off would
not ask for. Those are timed at global route and on the routed wires, and none
of them is on a violating path here.
