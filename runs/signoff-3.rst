signoff-3: sign-off on sign-off's parasitic corners and the own metal fill
==========================================================================

Run signoff-3 is ``signoff run signoff/rotator.toml --record`` with signoff
1.6d at commit b2ca934, on the outputs of run final-2 (copied to a folder of
their own, so that the flow could go on). Every check finished, in 50 min::

  SIGNOFF FAIL rotator (not signed off): 22 passed; failed: grid, antenna, drc, clocks, electrical;
  open: routing, slack; not applicable: frozen, rebuilt, levels, faults, record

The changes since run signoff-2 (runs route-5, eco-3 and final-2) cleared most
of its misses. DRC is clean with the density rules: the own metal fill brought
every 800 µm window over 25% metal, and the wider fill cells every window over
25% Activ. The DRC rows of ``signoff/pending`` now match nothing, and sign-off
fails them as stale, so they are dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (final-1)
     - signoff-3 (final-2)
   * - Slow setup, func and bist
     - −1.310 ns, 802 endpoints
     - −0.054 ns, 3 endpoints
   * - Fast hold, register and macro inputs
     - −0.037 ns, 4 endpoints
     - −0.0085 ns, 2 endpoints
   * - Output bus hold, slow / typical / fast
     - −0.751 / −1.014 / −1.138 ns
     - −0.695 / −1.004 / −1.134 ns
   * - Pins over slew, slow corner
     - 53
     - 0
   * - Pins over capacitance, slow corner
     - 24
     - 1 (311.8 fF against 300)
   * - Clock pins over the 150 ps slew limit, typical corner
     - 0
     - 1 (158.5 ps)
   * - DRC markers, main and density rules
     - 48 density windows
     - 0
   * - Nets over the antenna ratio
     - 0
     - 1 (413 against 200)
   * - LVS, IR drop
     - pass, 0.98%
     - pass, 1.00%
   * - Cell area, wire length, power
     - 1.095 mm², 5.15 m, 92.9 mW
     - 1.122 mm², 5.21 m, 93.1 mW

Three new misses come from this build itself. The final stage put the fill
cells in again without ``global_connect``, so the grid check found 572,490
supply pins on no net (fixed in commit ec7a1ab, and the own current density
check failed on the same cells). The ECO stage's antenna loop stopped after
three rounds with one SRAM input over the ratio (six rounds are allowed from
commit 9e27dff). One clock pin of the free list's ready buffer has 158.5 ps of
slew at the typical corner against the limit of 150 ps; the slow and fast
corners pass. The excerpt is in ``runs/signoff-3/summary.txt``.

What failed or went unchecked: the kit's extra DRC rules were left out, as in
run signoff-2, so the M1.b and NW.b1 markers that they found at the abutted
macros in run signoff-1 were not looked for on the spaced macros. The kit's
stricter antenna deck was not run on the GDS.
