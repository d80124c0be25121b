handoff-1: hand-off views, pad list, scan order and timing of run final-3
=========================================================================

Run handoff-1 is ``make views pad-list pad-list-fails scan-order
scan-order-fails timing-reports`` at commit 4afbd0d, on a copy of the build
folder of run final-3 (flow at commit ec7a1ab). The flow's files are unchanged
since that run, so every stage up to ``gds`` reported its inputs unchanged and
nothing was rebuilt. The whole run took 3 min 35 s, with at most three OpenROAD
sessions of four threads at once and at most 1.4 GB for each session.

Views
-----

``make views`` copied the GDS and the three SPEF files, wrote the abstract,
both netlists, the three Liberty models and the SDC of each mode, and read each
back (excerpt in ``runs/handoff-1/views.txt``)::

  read back rotator.lef: macro rotator, 4790.40 by 3054.24 um, 54 pins
  read back rotator_slow.lib: library rotator_slow_1p08V_125C, cell rotator, 54 ports
  read back rotator.v: 71108 instances, 66968 nets
  read back rotator_slow.spef: 66913 nets annotated of 66968, 330 drivers without parasitics

The 330 drivers without parasitics are the outputs of the clock trees' dummy
loads, the ports between bond pad and pad cell, and five FIFO cells with
unconnected outputs. None of them drives a load.

Three faults of the first attempts were found by the read-back and fixed in
the scripts before this run:

- The abstract writer gave the supply ports every core ring and grid wire on
  the top metals as pin shapes, and covered the bond pads with obstructions on
  TopMetal2. The script now keeps only the 80 bond pads as pins,
  moves the grid wires to the obstructions and cuts the obstructions around
  the bond pads.
- The Liberty models related the arcs of ``ob_clk`` to ``ob_clk`` itself,
  because it is a generated clock on its own port, and OpenSTA dropped them on
  reading (STA-1212, "timing group from output port"). The models are now
  written with ``ob_clk`` as a plain output, so its arcs come from
  ``ob_clk_src``.
- The final stage's netlist leaves out the antenna diodes, which the SPEF
  names, and reading the SPEF against it gave 2,002 warnings. The views' own
  netlist keeps them.

The fast model's delays differ from the slow model's, for example 2.24 against
5.57 ns from ``ob_clk_src`` to ``ob_valid`` at 1 pF, so each corner's session
held its own corner alone.

Pad list and scan order
-----------------------

``make pad-list`` read the pad order of the specification's table for all four
edges and found the database in that order. ``make pad-list-fails`` swapped
``u_pad_ob_valid`` and ``u_pad_ob_eoc`` with their bond pads::

  FAIL: south place 46 holds ob_eoc, the specification has ob_valid
  FAIL: south place 47 holds ob_valid, the specification has ob_eoc

``make scan-order`` traced eight chains of 988 and 987 flops, with three
lockup latches on chain 7, and they match the stitching stage's record in
length, ends and order. Tracing ``5_stitch.odb`` gave the same file. ``make
scan-order-fails`` moved a flop of chain 7 in a copy of the record, and the
check failed on chain 7's order.

Timing
------

The nine timing reports give the figures of sign-off run signoff-4 on the same
database (excerpt in ``runs/handoff-1/timing.txt``)::

  func slow:  setup register and macro inputs  -0.054 ns, 3 of 19546 endpoints failing
  func fast:  hold  register and macro inputs  -0.009 ns, 2 of 19351 endpoints failing
  func typ:   hold  output bus                 -1.004 ns, 18 of 18 endpoints failing
  func slow:  output bus: data change 0.234 to 2.418 ns after the ob_clk edge at the pin

The ``bist`` mode gives the same figures as ``func``. The ``shift`` mode meets
setup at every corner and misses hold at the fast corner by 0.009 ns at the
same two macro address pins as ``func``. Each report's list of violators also
names the output pads at their 10 pF board load, which sign-off takes against
their tables instead, and ``u_core/u_sweep/fanout18021`` at 0.31 pF against 0.30 pF
at the slow corner, which ``signoff/pending`` lists.

What was not checked
--------------------

The GDS copy was compared byte for byte with ``final.gds`` but not read back.
No tool outside OpenROAD read the LEF, Liberty or SDC views, and the Liberty
models were not compared with a timing run that uses them in place of the
chip. The model's falling-edge arc of ``ob_clk`` carries negative rise delays
as written by OpenSTA, and its meaning was not examined. No mode of the
constraints times the capture cycle of scan test. The bond plan names no ball
or finger, because the package drawing was not given. The design is not
signed off.
