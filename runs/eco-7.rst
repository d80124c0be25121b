eco-7: a reroute beside the ECO's cells undoes a hold repair
============================================================

Run eco-7 is the flow from the clock tree stage to the final stage at commit
676ce1a, in the build folder of the working tree, with the stages before the
clock trees kept from run signoff-5's commits by their content stamps. The
clock tree stage gave every register without a leaf within 100 µm a leaf
buffer of its own and tied the supplies of the ``ob_clk`` delay cells. Global
routing took 12 minutes, detailed routing 38 minutes with 0 violations and 0
antenna nets, and the ECO stage 13 minutes on eight threads.

The ECO stage read the extracted wires and repaired them at a hold margin of
0.03 ns. It added 16 buffers on 14 nets in the design repair and 3 hold
buffers, changed 26 cells, and ended its hold repair at 0.042 ns::

  routed, fast corner: setup 3.986 ns, hold -0.055 ns
  [INFO RSZ-0032] Inserted 3 hold buffers.
      final |       0 |       3 |            0 |    +0.0% |   0.042 |   0.000 | u_core/u_memory/u_edge_h0_m2/u_macro/A_BIST_ADDR[7]

The final stage's extraction then read a hold miss at the fast corner::

  Stage final, mode func, fast corner, clocks propagated, parasitics extracted from the routed wires
  hold  worst slack   -0.012 ns, total negative slack     -0.012 ns

The failing path runs from ``u_port_h0.edge_address[7]`` through
``u_edge_h0_m3/wire13700`` into ``A_ADDR[7]`` of ``u_edge_h0_m3``. It had
0.019 ns on the extracted wires before the ECO, below the margin, and the
repair ended without changing it. Two things hid it from the repair.

- A move that ``repair_timing`` tries and takes back leaves the nets that it
  touched on placement estimates in place of the extracted wires. A session on
  the ECO's result, with its extracted wires read, shows it alone::

    extracted: A_ADDR[7] fast hold -0.0122, worst fast hold -0.0122
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    after repair_timing: A_ADDR[7] fast hold 0.1264, worst fast hold 0.0551

  No cell changed between the two lines.
- None of the path's cells changed in the ECO, and the net kept its five
  loads, but the detailed router laid its wires again while it cleared the
  351 violations of its first pass around the new cells. The flop's output
  load fell from 0.11 to 0.10 pF, and the slack from 0.019 to −0.012 ns.

.. list-table:: Fast corner, hold at ``u_edge_h0_m3/u_macro/A_ADDR[7]``, one corner loaded
   :header-rows: 1

   * - Database and wires
     - Flop output load (pF)
     - Slack (ns)
   * - 8_route.odb, extracted before the ECO
     - 0.11
     - 0.019
   * - final.odb, extracted after the ECO
     - 0.10
     - −0.012

A first fix (commit 701068e) added a second ECO round on the first round's
extracted wires and raised the hold margin to 0.05 ns. Tried on this run's
routed database in a scratch folder, its first round ended at −0.012 ns on
the same pin, and its second round again reported the pin met without a
change, for the first reason above. The fix that stands (commit 6d854d7)
keeps both rounds and the margin, and gives each endpoint that the extracted
wires put below the margin a ``sg13g2_dlygate4sd1_1`` at its pin before the
repair starts, where the slow corner's setup slack is at least 1.0 ns. On the
first round's result that took the pin to 0.075 ns in the repair's view.

Both rounds of commit 6d854d7 were tried on this run's routed database in a
scratch folder, at eight threads as in the flow. The first round gave 14
endpoints a delay cell, added the same 16 fanout buffers, and changed 30
cells. The second round found no endpoint below the margin on the first
round's extracted wires and changed 2 cells, both fanout buffers on nets that
count antenna diodes as loads. On its extracted wires, one corner loaded::

  slow: setup 0.2464 hold 0.0982
  fast: setup 0.4233 hold 0.0551

The worst fast-corner hold at registers and macros is now ``A_DIN[54]`` of
``u_edge_h1_m0`` at 0.06 ns, and the slow-corner hold of 0.098 ns is the output
bus. The run release-1 repeats these stages from a clean checkout.

The other figures of the final stage pass, with both corners of ``func`` and
``bist`` equal:

.. list-table:: Final stage, extracted, one corner loaded
   :header-rows: 1

   * - Check
     - Slow (ns)
     - Fast (ns)
   * - Setup at registers and macros
     - 0.242
     - 4.043
   * - Hold at registers and macros
     - 0.136
     - −0.012
   * - Output bus setup
     - 0.816
     - 0.423
   * - Output bus hold
     - 0.098
     - 1.511

The output bus changes 1.208 to 3.824 ns after the ``ob_clk`` edge at the
pins at the slow corner and 2.697 to 4.132 ns at the fast corner, inside the
window of 1.25 to 4.50 ns.

Sign-off ran on this run's GDS as a preview of the clock tree stage's two
fixes, with the open items of run signoff-5 still listed (excerpt in
``runs/eco-7/signoff_preview.txt``)::

  SIGNOFF FAIL rotator (not signed off): 25 passed; failed: grid, ir, slack, clocks; not applicable: frozen, rebuilt, levels, faults, record
  fail hold/func/fast_1p32V_m40C: -0.012208 ns (at least 0), u_core/u_memory/u_port_h0.edge_address[7]$_DFFE_PP_/Q to u_core/u_memory/u_edge_h0_m3/u_macro/A_ADDR[7]

The grid, drop and clock classes failed only because nothing failed under
their pending rows: every supply pin is on its net, the drop analysis ran,
and no clock pin is over the slew limit at any corner. The open items were
emptied (commit 4acdaff). Routing, LVS and DRC passed. The own checks were
not run on this preview.

What was not checked: the preview sign-off judged the ECO at a hold margin of
0.03 ns, not the fix. The run did not start from a clean build folder, and
the scratch tries of the fix were timed with the flow's scripts, not by
sign-off.
