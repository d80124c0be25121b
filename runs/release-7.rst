release-7: release 1.2
======================

Run release-7 is ``make signoff`` in a fresh clone of commit bc2792e with an
empty build folder, on eight threads for the stages after placement. It ran
without a stop from 11:54:32 to 16:30:03, 4 hours 36 minutes in all, alone on
the machine. It is the release run of release 1.2, and commit bc2792e is
tagged ``v1.2``. It built release 1.1's database from the RTL, signed it off
with ``signoff/rotator.toml --record`` and ran its own checks, then built
metal revision 1 on that database, signed it off with
``signoff/rotator_rev1.toml --record`` and ran the revision's own checks.
Against run rev1-1 the commit adds only the routing stage's check that every
new wire lies in the area of held wires, and changes documents.

The tool's verdicts (excerpt in ``runs/release-7/summary.txt``)::

  SIGNOFF PASS rotator: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS rotator_rev1: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off's ``lock`` class compares the locked files of the checkout with a
copy that is kept outside the repository. The fresh clone had no such copy
beside it when the run started, so the class was not applicable in the sign-off
of release 1.1. The copy was put in place while the revision's routing ran, without
touching the checkout or the build folder. The class then passed
within the revision's sign-off, 2 of 2 items, and run alone on release 1.1's
configuration in the same checkout (``signoff run signoff/rotator.toml --only
lock`` with its own output folder) it passed 3 of 3 items
(``runs/release-7/lock.txt``). Sign-off's record class wrote both figure sets
to ``runs/signoff.csv``, and the file came out unchanged, since every figure
equals that of runs release-6 and rev1-1.

Release 1.1
-----------

Release 1.1 came out as in run release-6. Its final database is the same file
byte for byte, and ``scripts/compare_gds.py`` with no layer skipped finds its
GDS equal to release-6's on all 57 layers, fill included
(``runs/release-7/compare_gds.txt``). Sign-off gave every figure and every
item text of release-6 (build folders aside) but the RTL simulation's time,
the ``lock`` class and the power goal, which was 55 mW in release-6 and is
48 mW now
(``runs/release-7/figures.txt``, from ``runs/release-7/compare_figures.py``).
Every own check and each failing case passed after it: the netlist read-back,
the floorplan and outline checks, the scan checks, the scan shift simulation,
the four-state simulation, the routing layers, the current density, the pad
list and the scan order (``runs/release-7/own_checks.txt``).

Metal revision 1
----------------

The revision's stages wrote the same edited, routed and final databases and
DEF as run rev1-1, byte for byte, and a GDS equal to rev1-1's on all 57
layers. Its sign-off gave rev1-1's figures and item texts but the RTL
simulation's time, and so the record of run rev1-1 describes this revision
in full: the change, the routing of the 16 nets with no violation left
(235 s here, 196 s there), the antenna results, the lengths of the changed nets and the timing of
the read path. Sign-off's ``frozen`` class::

  PASS  frozen       16 of 16 items passed
  base_layers, placement, ports, pins, pin_order, outline, clock_tree: 0 changes
  layer/Cont, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes
  goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0), nets_rerouted 16 (at most 16)

.. list-table:: Layers that the revision changes
   :header-rows: 1
   :widths: 30 70

   * - Layer
     - Mask change
   * - Metal1
     - six via landing pieces at pins; fill equal
   * - Via1
     - new cuts
   * - Metal2
     - new wires and Metal2 fill near them
   * - Via2
     - new cuts
   * - Metal3
     - new wires and Metal3 fill near them

``make compare-gds`` found the other 40 layer and datatype pairs of the GDS
equal to release 1.1's, the front-end Activ and GatPoly fill and the metal
fill of Metal4 to TopMetal2 among them. Run rev1-1's record gives the pieces
and areas of each change and the area that holds them, between x = 1765 and
2220 µm and y = 1578 and 1684 µm.

.. list-table:: Release 1.1 and metal revision 1 in run release-7
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Revision 1
   * - Sign-off verdict
     - PASS, 28 classes, ``lock`` alone
     - PASS, 30 classes
   * - Cells counted by the size check (synthesis of the RTL that each signs off)
     - 48,216
     - 48,225
   * - Wire length (m) and vias
     - 5.5529 and 513,236
     - 5.5547 and 513,283
   * - Power on the workload (mW)
     - 45.307
     - 45.307
   * - Setup, slow corner, registers and macros (ns)
     - 0.745
     - 0.745
   * - Hold, fast corner (ns)
     - 0.033
     - 0.034
   * - Shift mode's farthest port register from the mean, slow corner (ns)
     - 0.446
     - 0.446
   * - Static IR drop, VDD and VSS
     - 0.25% and 0.29%
     - 0.25% and 0.29%
   * - Current density, Metal1 cell pins and rails, ratio to the limit
     - 0.15 and 0.10
     - 0.15 and 0.10

Every own check of the revision and each failing case passed on the
revision's database and GDS: the netlist read-back, the scan checks, the
scan shift simulation, the four-state simulation, the routing layers, the
current density on the revision's own supply results, the pad list, the scan
order, the GDS comparison with its two cases, and the release 1.2 bench on
release 1.1's register bank, which fails on the ``REVISION`` read as it
should.

Wall time
---------

The run took 4 hours 36 minutes (``runs/release-7/stage_times.txt``):
2 hours 12 minutes to release 1.1's GDS, 45 minutes of its sign-off and 9 of
its own checks, then 36 minutes to the revision's GDS, 44 minutes of its
sign-off and 10 of its own checks. Release 1.1's stages took 12 minutes more
than in run release-6 for the same database, spread over every stage, with
4.6 minutes of it in detailed routing and 2.5 in the first ECO round.

Views
-----

``make revision-views`` ran after the run on the same build folder, in
3 minutes, and wrote release 1.2's hand-off views, timing reports and spare
list. Every view was read back, by OpenROAD and by Yosys and KLayout, and
each equals run rev1-1's but for its time stamps (``runs/release-7/views.txt``).
The timing reports give rev1-1's figures in every mode and corner.

What was not run
----------------

Sign-off's DRC with the kit's extra rules was not run on the revision's GDS,
and the floorplan checks were not run on the revision, whose placement
``frozen`` compares with release 1.1's. The views of release 1.1 were not
written again in this run, and the read path of bit 0 was timed in run rev1-1
alone.
