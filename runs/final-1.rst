final-1: final views, GDS with seal ring and fill, and own checks
=================================================================

Run final-1 is ``make gds`` after run eco-2 at commit bfe1418, followed by the
own checks on its outputs. The final stage wrote ``final.odb``, ``final.def``,
``final.v`` and a nominal SPEF in 3 min, and timed each mode and corner in a
session of its own.

Timing on the extracted wires, mode ``func`` (``bist`` gives the same)::

  slow: setup worst slack   -0.505 ns, total negative slack    -18.470 ns
  slow: hold  worst slack    0.073 ns at register and macro inputs
  fast: hold  worst slack   -0.015 ns at register and macro inputs
  output bus changes from  0.182 to 2.501 ns after the ob_clk edge (slow)
  output bus changes from -0.121 to 1.068 ns after the ob_clk edge (fast)

The GDS stage merged the layout with the kit's cell, pad, bond pad and SRAM
views (15 s), added the kit's seal ring around the 4,790.40 by 3,054.24 µm die
(9 s), filled Activ and GatPoly with the own tiled script (35 s), filled Metal1
to TopMetal2 with the kit's script without its Activ step (16 min), and copied
the added cells' shapes into the top cell (2 min).

The kit's density rules ask for at least 35% Activ and 15% GatPoly over the
die. Without fill a trial of the same floorplan had 29.8% and 13.4%, because
the core is mostly macros and fill cells, and Activ or GatPoly may not be drawn
over a cell. The first own fill, on the kit's pattern of 3.4 µm squares, gave
33.9% and 13.5% on that trial. The fill now uses combined tiles of a 5.0 µm
Activ square and a 3.2 µm GatPoly bar, then 5.0 and 2.0 µm squares in what is
left.

.. list-table::
   :header-rows: 1

   * - Fill
     - Activ fill (mm²)
     - GatPoly fill (mm²)
     - Activ density
     - GatPoly density
   * - Kit's pattern, trial of run route-3
     - 0.606
     - 0.016
     - 33.9%
     - 13.5%
   * - Combined tiles, final-1
     - 0.806
     - 0.257
     - 35.3%
     - 15.1%

The densities are an own tiled area sum over the GDS (excerpt in
``runs/final-1/density.txt``). Both clear their limits by only 0.3 and 0.1
points, so a change to the floorplan must measure them again.

Own checks on the final outputs, all passing, and each failing on its case:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - Scan shift, final netlist
     - 8 chains of 987 and 988 flops, each pattern out after its length
     - 43 s
   * - Scan balance and coverage
     - 0.10% apart, 7,897 flops each on one chain
     - 2 s
   * - Four-state reset simulation
     - six control outputs known for 500 core cycles after reset
     - 11 s
   * - Floorplan and die outline
     - all passed, die 4,790.400 by 3,054.240 µm as derived
     - 4 s

What was not checked here: DRC, LVS and IR drop, which run in signoff-1, and
the kit's stricter antenna deck on the GDS. Excerpts are in ``runs/final-1/``.
