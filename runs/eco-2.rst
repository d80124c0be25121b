eco-2: repair on extracted wires and a fresh route
==================================================

Run eco-2 is ``flow/eco.tcl`` as it stands, on ``8_route.odb`` of run route-4,
on eight threads. It extracts the routed wires, repairs with placement
estimates for the nets that it changes, and then routes every signal net
again, because the incremental routing of run eco-1 could not be made to work.

The design repair found 218 slew, 127 capacitance and 165 fanout violations,
resized 65 cells and put 494 buffers on 373 nets. Timing repair then
raised the slow setup slack from −1.937 to +0.177 ns against its 0.3 ns margin
(142 cells upsized, 7 buffers) and put in one hold buffer. The fresh global
route had no overflow. The detailed route converged in six passes (26,770 to 0
violations, 21 min), and three antenna rounds added 618 diodes and 11 jumpers,
each round ending with no violation. The stage took 36 min and wrote
``9_eco.odb`` with 5,154,783 µm of wire and 1,018,158 fill cells.

The fresh routes detour elsewhere, so the gain was smaller than the repair
promised. Timing of the final database (run final-1), one corner a session::

  final, func, slow: setup -0.505 ns, total negative slack  -18.470 ns
  final, func, fast: hold  -0.015 ns at register and macro inputs

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (route-4)
     - Repair estimate
     - After (final-1)
   * - Slow setup WNS, registers and macros
     - −1.937 ns
     - +0.177 ns
     - −0.505 ns
   * - Fast hold WNS, registers and macros
     - −0.057 ns
     - +0.051 ns
     - −0.015 ns

The worst path after the ECO runs from ``u_sweep/head_row[7]`` into the active
list. Its loss is again on long single-load nets: a ``sg13g2_nand3_1`` drives
0.166 pF with a slew of 2.2 ns, and a ``sg13g2_buf_1`` drives 0.142 pF. A
second round that only resized cells and routed their nets on the kept guides
was tried by hand outside the flow, and ``repair_timing`` stopped with a
segmentation fault in its upsizing move both times.

What failed or was not done: the routed setup and hold misses stand in the
open items. The next step is to keep the long nets from forming, for example
by a capacitance margin in the global-route repair or by tighter placement
of the active list, rather than to repair them after routing.
