route-5: sign-off's parasitic corners in the flow, and spaced edge macros
=========================================================================

Run route-5 is ``make final`` at commit 3db6f9c, on the frozen RTL, from the
kept synthesis onwards. It answers the two largest misses of run signoff-1.

The first is timing. In run final-1 the routed critical path ran through
single-load nets of up to 800 µm on drive-1 gates, such as a ``nand3_1``
driving 0.166 pF with a slew of 2.2 ns. The global-route stage had seen those
nets as harmless because its estimates were low. Comparing the global-route
parasitics with the extraction of run final-1, nets over 0.1 pF came out 1.26
times their estimate and nets over 0.02 pF 1.06 times, and sign-off then takes
1.12 times the nominal capacitance at the slow corner. The platform's Metal5
figure is also half that of Metal4. The flow now takes its own wire
parasitics (``flow/rc.tcl``): 1.3 times the platform's values at the slow
corner with Metal5 at the Metal4 figure, 0.88 times at the fast corner, and
the technology's 20 Ω for each via cut. The global-route stage runs
``repair_design`` with 20% slew and capacitance margins before its timing
repair, whose setup margin rose from 0.05 to 0.15 ns. The ECO and final stages
scale the nominal extraction by 1.12 and 0.88 (``scripts/scale_spef.py``), as
sign-off does.

The second is the floorplan. The two edge-buffer macros of each pair now stand
5 µm apart instead of abutting, so the kit's SRAM layouts no longer meet at a
seam.

Placement took 6 min, more than before, because its timing repair now starts
from −16.1 ns on the scaled estimates and ends at −1.76 ns, on the output bus
whose clock is still ideal there. The clock tree built 1,574 buffers on
``clk_core``, and its repair added 86 setup and 826 hold buffers. At global
route, ``repair_design`` found 302 slew, 189 capacitance and 130 fanout
violations and put 629 buffers on 443 nets, after which timing repair added 70
buffers and 273 hold buffers. Global routing had no overflow, and the
detailed route converged to no violation and no antenna violation in 35 min.

.. list-table::
   :header-rows: 1

   * - Stage, slow setup at register and macro inputs
     - route-4 (nominal parasitics)
     - route-5 (sign-off's corners)
   * - Clock tree, placement estimate
     - +0.085 ns
     - −0.259 ns
   * - Global route, estimate
     - +0.141 ns
     - −0.214 ns
   * - Detailed route, extracted
     - −1.937 ns (nominal)
     - −0.025 ns (1.12 times nominal)
   * - Fast hold, detailed route, extracted
     - −0.057 ns
     - −0.036 ns

The earlier stages now read worse than before because their estimates are
pessimistic on purpose, and the routed result is close to them. The routed
figures come from the ECO stage's extraction (run eco-3). The stage reports are
in ``runs/route-5/stage_reports.txt``.

What was not checked here: the global-route estimate was not calibrated layer
by layer, only by net size over the whole design. Nets under 0.005 pF had
estimates of about twice their extracted capacitance already before the new
scale, so the early stages over-repair short nets.
