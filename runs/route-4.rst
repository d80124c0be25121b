route-4: the frozen RTL from synthesis to detailed route
========================================================

Run route-4 is ``make route`` on a clean build folder at commit 0f1ccf7, whose
RTL adds the blank lines after a list overflow and the ``OVERFLOW_BAND``
register. It is the run whose database the later stages and the sign-off run
use.

Synthesis gave 46,420 cells with 7,897 flops, with the 4,542 synthesis
buffers counted apart. The floorplan, derived from the south pad row and 53% starting
utilization, came out one row taller than in run place-2::

  die width: 4790.40 um, core width: 4080.00 um
  core height: 2343.60 um, die height: 3054.24 um
  utilisation at start: 52.9%

Stitching made eight chains of 987 flops (chain 0 has 988), with the three
lockup latches on chain 7. The clock tree stage read the
stitched database for the first time. It built 1,571 buffers on ``clk_core``,
22 to 23 levels deep, and the repair put in 36 setup and 702 hold buffers.
Global routing ended with no overflow. The detailed route converged and two
antenna rounds left no violation. The whole run took 42 min, 28 min of it in
detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS, registers and macros (ns)
     - Hold WNS slow / fast, registers and macros (ns)
     - Output bus hold slow / fast (ns)
   * - Clock tree (cts-5)
     - +0.085
     - +0.069 / +0.053
     - −0.685 / −1.086
   * - Global route (grt-5)
     - +0.141
     - −0.062 / −0.076
     - −0.660 / −1.070
   * - Detailed route, extracted (route-4)
     - −1.937
     - +0.013 / −0.057
     - not reported

The routed figures come from the ECO stage's own extraction (run eco-2),
with the platform's nominal rules. As in run route-3, a few hundred nets came
out much longer than their global routes, most of them single loads driven by
drive-1 gates. The stage reports are in ``runs/route-4/``.

What was not checked here: the stitched chains on this database (the scan
shift simulation ran on the final netlist, run final-1).
