signoff-2: the first complete sign-off run
==========================================

Run signoff-2 is ``signoff run signoff/rotator.toml --record`` with signoff
1.6d at commit c6487d7, on the same outputs of run final-1 as run signoff-1
(``final.odb``, ``final.gds`` and the synthesized netlist of the frozen RTL).
It is the first run in which every check finished, and it ends with a verdict:

::

  SIGNOFF FAIL rotator (not signed off): 25 passed; failed: drc; open: routing, slack, electrical;
  not applicable: frozen, rebuilt, levels, faults, record

The only change from run signoff-1 is in the configuration. The kit's extra
DRC rules are left out (``[decks] extra_rules = false``), as a release run
does above 10,000 cells; in run signoff-1 their two flat decks had not ended
after two hours. With them out, ``drc`` took 74 minutes and the whole run 80.
The flow's stages from placement to the ECO stage, and a trial of the metal
fill, ran beside it; the sign-off process peaked at 23 GB. ``--record`` wrote the run's 16 figures to
``runs/signoff.csv``. The excerpt is in ``runs/signoff-2/summary.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, structure, equiv, crossings,
       mutants, gatesim, placement, antenna, power, parasitics, grid,
       constrained, clocks, exceptions, sdc, corners, ir, macros, rtl, lvs,
       goals
     - pass, as in run signoff-1
   * - slack
     - open: setup −1.310 ns at slow (802 endpoints), hold −0.037 ns at fast (4
       macro address pins), output bus hold −0.751 / −1.014 / −1.138 ns
   * - electrical
     - open: 53 pins over slew and 24 over capacitance at the slow corner
   * - routing
     - open: ``top_layer`` still counts the 50 ports' bond-pad terminals on
       TopMetal2 (the tool row was tried again with 1.6d, with the same result)
   * - drc
     - fails: 3 AFil.g2 and 45 M1Fil.h to M5Fil.h windows, all on pending
       rows, and the rows for M1.b and NW.b1, which match nothing in this run

The main deck finds no M1.b or NW.b1 marker, so the markers of run signoff-1
came from the decks of the extra rules, which this run leaves out, and sign-off fails their pending rows as
stale. Their cause, the abutted edge-buffer macros, is removed in the
floorplan that follows this run (commit 3db6f9c), so both rows are dropped.

What failed or went unchecked: the extra DRC rules did not run on this
design, so nothing here shows that the markers of run signoff-1 are gone. The
kit's stricter antenna deck was not run on the GDS, and the I/O supplies were
not analysed for drop.
