signoff-5: the clean run through sign-off
=========================================

Run signoff-5 is ``make signoff`` in a clean checkout with an empty build
folder. It started at commit 599a5f5 at 16:26 and was stopped once in its GDS
stages, when run eco-5 showed the ECO stage's fanout buffer. It was continued
at commit 9f300c3 from the kept route-6 database and ended at 20:33, so about
four hours in all. The flow stages are runs cts-7, grt-6, route-6 and eco-6.
The tool's verdict (excerpt in ``runs/signoff-5/summary.txt``)::

  SIGNOFF FAIL rotator (not signed off): 24 passed; failed: grid, ir, slack, electrical; open: clocks;
  not applicable: frozen, rebuilt, levels, faults, record

The four pending rows for setup at the slow corner, hold at the fast corner,
the output bus and capacitance failed because nothing fails under them any
more, which is what the class lists as ``slack`` and ``electrical``. Sign-off's
own figures are 0.235 ns of setup and 0.028 ns of hold, as in the flow's stage
reports. Routing, LVS (26 of 26 items) and DRC (3 of 3) pass.

.. list-table:: Classes that did not pass in run signoff-4 or signoff-5
   :header-rows: 1

   * - Class
     - signoff-4
     - signoff-5
   * - slack
     - setup −0.054 ns slow, hold −0.0085 ns fast, output bus hold −0.69 to −1.13 ns
     - every timing item passes; three pending rows have nothing left under them
   * - electrical
     - 1 pin at 311.8 fF against 300 fF
     - passes; its pending row has nothing left under it
   * - routing
     - signal nets above Metal5 (the item since removed from the limits)
     - 5 of 5 items pass
   * - clocks
     - 1 clock pin at 158.5 ps at the typical corner
     - 1 clock pin at 181.6 ps at the typical corner, ``u_parity_fill/snapshot_row[182]``
   * - grid
     - passes
     - 10 supply pins on no net, the five ``ob_clk`` delay cells
   * - ir
     - 1.00% of drop
     - cannot run, for the same ten pins

The delay cells are created in the clock tree stage and marked do not touch,
and ``global_connect`` passes over such cells, so their ``VDD`` and ``VSS``
pins stayed on no net in every later stage. The cells sit on the rails and
LVS passes, but the grid check and the drop analysis read the database. The
clock tree stage now ties their supplies before it marks them (commit
676ce1a); on that stage's database no supply pin is left on no net.

The clock pin over the slew limit belongs to a register that the tree builder
left on a trunk net, 284 µm from the trunk's driver and across the lower
bucket table. No leaf below that trunk lies within 100 µm, so the step that
moves such registers left it alone, as it did 22 others. The clock tree stage
now gives each such register a leaf buffer (``sg13g2_buf_4``) of its own beside
it. On the new tree 23 registers have one, and the slacks after the trees are
unchanged (0.187 ns of slow setup, 0.046 ns of fast hold).

Own checks: every check and its failing case passed except the current
density check and its failing case, which stopped because the drop analysis
wrote no current file::

  FAIL: no current file in build/signoff/rotator/ir

What went unchecked: neither fix has been through routing or sign-off. The
clock slew at the typical corner of the new leaf buffers is not timed by the
flow's stage reports, which load the slow and fast corners only.
