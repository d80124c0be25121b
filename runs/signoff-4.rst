signoff-4: every miss on the open list
======================================

Run signoff-4 is ``signoff run signoff/rotator.toml --record`` with signoff
1.6d at commit f296114, on the outputs of run final-3 (runs eco-4 and final-3,
flow at commit ec7a1ab), copied to a folder of their own. Every check finished
in 44 min, and everything that fails stands on a row of ``signoff/pending``::

  SIGNOFF OPEN rotator (not signed off): 25 passed; open: routing, slack, clocks, electrical;
  not applicable: frozen, rebuilt, levels, faults, record

The antenna and grid checks, which failed in run signoff-3, now pass: the
fourth antenna round left no net over the ratio, and the final stage ties the
fill cells' supply pins. DRC is clean with the kit's main and density rules,
LVS passes all 26 items, and the static IR drop is 1.00% of the supply.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-3
     - signoff-4
   * - Slow setup, func and bist
     - −0.054 ns, 3 endpoints
     - −0.054 ns, 3 endpoints (open)
   * - Fast hold, register and macro inputs
     - −0.0085 ns, 2 endpoints
     - −0.0085 ns, 2 endpoints (open)
   * - Output bus hold, slow / typical / fast
     - −0.695 / −1.004 / −1.134 ns
     - the same (open)
   * - Pins over capacitance, slow corner
     - 1
     - 1 (open)
   * - Clock pins over the slew limit, typical corner
     - 1
     - 1 (open)
   * - Nets over the antenna ratio
     - 1
     - 0
   * - Supply pins on no net
     - 572,490
     - 0
   * - DRC markers, main and density rules
     - 0
     - 0
   * - Top layer (a fault of the command)
     - open
     - open

The own current density check read this run's current files and the final
DEF. Every segment of ``VDD`` and ``VSS`` matched a supply wire, via or pin,
and the worst is 0.68 and 0.69 of the limit on Metal1 cell pins; it failed as
expected on the case with one Metal5 segment raised to 1 A (excerpt in
``runs/signoff-4/current_density.txt``). The run's excerpt is in
``runs/signoff-4/summary.txt``.

What failed or went unchecked: the open items above. The kit's extra DRC rules
were left out, as at a release, so the seams of the spaced edge-buffer macros
were not checked against them. The kit's stricter antenna deck was not run on
the GDS, and the I/O supplies were not analysed for drop.
