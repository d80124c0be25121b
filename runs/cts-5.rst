cts-5: inverted forwarded clock with a delay chain
=================================================

Run cts-5 is the clock tree stage at commit 06f9289 with the forwarded clock
inverted in the RTL (commit 38d1e08) and three ``sg13g2_dlygate4sd3_1`` and one
``sg13g2_buf_4`` between the inverter and the ``ob_clk`` pad. It is the second
attempt at the output bus window, and it sized the chain. The stage also put
every macro's capture flops at its read-data pins, which the placement stage now
does.

The output bus, with one corner loaded, placement wires, the source's edges at
0.9 ns for setup and 1.1 ns for hold and 0.2 ns of duty cycle in the
uncertainty (excerpt in ``runs/cts-5/``)::

  slow  setup worst slack   -0.082 ns at the output bus
  slow  hold  worst slack    0.291 ns at the output bus
  fast  setup worst slack    0.267 ns at the output bus
  fast  hold  worst slack    1.571 ns at the output bus

The window opens at both corners. The slow corner binds on both sides, since
the forwarded clock's path beyond the root is about 7.7 ns long there and takes
the 5% derate whole. One ``sg13g2_buf_1`` of about 0.14 ns at the slow corner
was added to the chain to move it into the middle of the slow corner's room
(commit 31deadf).

.. list-table:: Output bus slack after the clock trees
   :header-rows: 1

   * - Corner and check
     - Run cts-4, same edge (ns)
     - Run cts-5, inverted (ns)
   * - Slow setup
     - 2.631
     - −0.082
   * - Slow hold
     - −1.182
     - 0.291
   * - Fast setup
     - 3.981
     - 0.267
   * - Fast hold
     - −1.339
     - 1.571

The capture flops now sit at their macros' read-data pins, and each macro's
clock buffer stands beside their leaf. The read paths at the slow corner
(``runs/cts-5/read_paths_func_slow.txt``) have 1.33 to 1.52 ns of slack at the
eight edge-buffer macros, 3.34 and 3.49 ns at the links and about 5 ns at the
bucket tables. Every capture clock is within 0.25 ns of its macro's, and ten of
the twelve within 0.04 ns. Run final-3 had −0.054 ns at ``u_edge_h0_m0``.

What failed or went unchecked: these are placement-wire figures. The first
run of the step that moves registers off inner tree nets put registers on
another clock's tree, and it was stopped before timing and replaced by one that
searches only below the register's own net. The bus branch joined the root of
the ``ob_clk_src`` tree 1,153 µm from its driver, since the branch's two levels
take 0.74 ns at the slow corner; whether its flops keep within 300 ps of the
domain's mean arrival is left to the routed run and sign-off.
