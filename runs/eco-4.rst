eco-4 and final-3: a fourth antenna round, after a failed metal-only fix stage
==============================================================================

Run eco-4 is ``flow/eco.tcl`` at commit 9e27dff on ``8_route.odb`` of run
route-5, followed by ``make final gds layout-picture`` at commit ec7a1ab (run
final-3). It answers two misses of run signoff-3: one SRAM input over the
antenna ratio, and the fill cells' supply pins on no net.

Before it, a separate fix stage was tried on ``9_eco.odb`` of run eco-3. Its
script was not kept, and it is recorded here because it failed three ways:

- ``global_route -start_incremental`` resets the timer's parasitics, so
  ``repair_timing -hold`` on the extracted wires then saw no miss and changed
  nothing.
- With a delay cell put in by ``insert_buffer`` at each of the two address
  pins that missed hold, the detailed router stopped with DRT-1010
  ("Unsupported non-orthogonal wire") on stored wires that end on macro and
  pad pins, as in run eco-1.
- With the wires of the 2,969 nets on macro and pad pins destroyed as well and
  a fresh global route for guides, the detailed router began with 854,023
  violations and still had 847,105 in its third pass, when it was stopped.

The ECO stage therefore keeps routing every signal net afresh, and only its
antenna loop changed, from three rounds to six. With the same inputs and eight
threads the stage repeated run eco-3 exactly up to its third round (the same
slacks, repairs and wire length), and the fourth round put in one diode and
left no net over the ratio::

  antenna round 3: Found 1 net violations
  antenna round 4: Found 0 net violations
  ECO stage run time: 2572.0 s

The final stage now runs ``global_connect`` after putting the fill cells in
again. Its stage reports read the same as those of run final-2 to the
picosecond::

  final, func, slow: setup -0.054 ns, total negative slack -0.063 ns
  final, func, fast: hold  -0.009 ns at register and macro inputs
  nets over the antenna rules: 0

The own checks passed again on the outputs of run final-3, and each failed on
its case: the scan shift through every chain of the final netlist, scan
balance and ends, the four-state reset simulation and the routing layers
(excerpts in ``runs/eco-4/``).

What failed or went unchecked: the setup and hold misses of run signoff-3 are
not addressed by this run.
