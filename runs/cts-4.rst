cts-4: output bus launch flops at their pads, same-edge forwarding
===================================================================

Run cts-4 is the first attempt at the output bus window after run signoff-4.
It is ``flow/place.tcl`` and ``flow/cts.tcl`` at commit 06f9289 before the
forwarded clock was inverted, on the synthesized netlist of the frozen RTL. The
placement stage puts each of the 18 launch flops in the first core row above
its pad's core pin, and the clock tree stage hangs them and the ``ob_clk`` pad
on one branch of three leaves below one driver, at the root of the
``ob_clk_src`` tree.

The idea was to cut the bit spread along the pad row and the derated clock path
between the launch flops and the pad driver, and then pad the data path. The
stage reports, with one corner loaded and placement wires::

  slow  setup worst slack    2.631 ns at the output bus
  slow  hold  worst slack   -1.182 ns at the output bus
  fast  setup worst slack    3.981 ns at the output bus
  fast  hold  worst slack   -1.339 ns at the output bus

Padding must give the fast corner 1.34 ns, which at a slow-to-fast ratio of
about 2.4 is 3.2 ns at the slow corner, against 2.63 ns of room. The attempt
does not close the window. Before it (run final-3, routed) the fast corner
needed 1.13 ns and the slow corner had 2.40 ns, so the new placement moved the
two bounds by about the same amount.

The slow corner's latest bit (``ob_eoc``) showed why. Its flop takes 0.98 ns
from clock to output, since it also drives the scan chain's next flop, and the
pad rises 5.07 ns behind it, against about 4.13 ns for the ``ob_clk`` pad that
a large buffer drives. The pads' rise and fall difference, their 5% derates and
the slew at their inputs set most of the spread, and none of these moves with
the placement.

What failed or went unchecked: the run went no further than the clock trees,
and its reports were overwritten by run cts-5. The figures above are copied
from its stage reports as printed.
