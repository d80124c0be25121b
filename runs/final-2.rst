final-2: final views and GDS with the own metal fill
====================================================

Run final-2 is ``make gds layout-picture`` after run eco-3 at commit b2ca934,
followed by the own checks on its outputs. The final stage put the fill cells
in again, widest first (286,245 fill cells where run final-1 had 1,007,077),
wrote the final views, and scaled the nominal extraction by 1.12 and 0.88 for
the slow and fast corners.

Timing on the extracted wires, mode ``func`` (``bist`` gives the same)::

  slow: setup worst slack   -0.054 ns, total negative slack     -0.063 ns
  slow: hold  worst slack    0.100 ns at register and macro inputs
  fast: hold  worst slack   -0.009 ns at register and macro inputs
  output bus changes from  0.234 to 2.418 ns after the ob_clk edge (slow)
  output bus changes from -0.129 to 0.987 ns after the ob_clk edge (fast)

The setup miss is the read path of ``u_edge_h0_m0``: 9.5 ns of macro access
and nine wire buffers to the read-data flops, whose clock arrives 0.33 ns
before the macro's. The hold misses are two address pins of ``u_edge_h0_m3``
(−0.009 and −0.007 ns). The final check found one net over the antenna ratio,
left by run eco-3.

The GDS stage merged the views (22 s), added the seal ring (8 s), filled
Activ and GatPoly with the own tiled script (34 s, 0.806 mm² of Activ and 0.257
mm² of GatPoly fill, as in run final-1), ran the kit's fill script without its
Activ step (18 min), and then the new own metal fill (11 min), before copying
the added shapes into the top cell (2 min). The own metal fill added 360,480
arrays of 4, 2 and 1 µm squares. With the kit's fill, Metal1 to Metal5 now
hold 2,984,178 fill shapes, and the GDS grew from 295 to 358 MB. In a trial on
the GDS of run final-1, in eight 800 µm windows of the band of rows, the own
fill raised Metal1 from 15.5% at worst to at least 40.5%, and Metal2 from 18.4%
to at least 28.0%. The densities of this GDS are judged by sign-off's density
deck (run signoff-3).

Own checks on the final outputs, all passing, and each failing on its case
(excerpt in ``runs/final-2/own_checks.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, final netlist
     - 8 chains of 987 and 988 flops pass; a broken chain 3 fails
   * - Scan balance and coverage
     - 0.10% apart, 7,897 flops each on one chain
   * - Four-state reset simulation
     - no control output unknown for 500 core cycles; an undriven
       ``ob_valid`` flop fails
   * - Routing layers
     - no signal wire above Metal5, 50 of 50 port pins in a bond pad; wires
       moved to TopMetal1 fail

What was not checked here: the layout picture does not draw fill. DRC, LVS,
IR drop and current density run in run signoff-3. The kit's stricter antenna
deck was not run on the GDS.
