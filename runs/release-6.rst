release-6: release 1.1
======================

Run release-6 is ``make signoff`` in a fresh clone of commit 9991d70 with an
empty build folder, on eight threads for the stages after placement. It ran
without a stop from 22:24:49 to 01:17:42, 2 hours 0 minutes to the GDS,
45 minutes of sign-off and 8 minutes of own checks, alone on the machine. It
is the release run of release 1.1, and commit 9991d70 is tagged ``v1.1``.
Against run release-5 the commit changes the names of the ECO's delay cells
and nets, adds ``make check-netlist`` ahead of sign-off, and changes
documents.

The tool's verdict (excerpt in ``runs/release-6/summary.txt``)::

  SIGNOFF PASS rotator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: bench_records_per_kcycle=953 bench_out_busy_pct=100 bench_bist_cycles=20495 synth_cells=52967 die_area_um2=1.4631e+07 core_area_um2=9.5619e+06 cell_area_um2=1.1157e+06 wire_length_um=5.5529e+06 power_mw=45.307 period_ns=11.764 setup_slack_ns=0.49295 hold_slack_ns=0.033226 timed_endpoints=59081 exceptions=17 excepted_endpoints=4582 max_delays_ns=93.528

Every own check and each failing case passed after sign-off
(``runs/release-6/own_checks.txt``): the netlist read-back's case, the
floorplan and outline checks, the scan checks, the scan shift simulation, the
four-state simulation, the routing layers, the current density with both of
its cases, the pad list and the scan order. The fix of run release-4's miss
holds: the shift mode's port registers lie at most 0.446 ns from their mean
clock arrival at the slow corner, against the limit of 1.2 ns, and chain 6
now starts on a half port register.

Power
-----

Sign-off's power item gives 45.31 mW on the workload, against 94.04 mW in
release 1.0 (run release-2) and the goal of 55 mW. ``make power-groups`` on
the run's instance table gives (``runs/release-6/power_groups.txt``):

.. list-table:: Power by group on the workload, typical corner (mW)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Group
     - Release 1.0 (release-2)
     - Release 1.1 (release-6)
     - Change
   * - Clock tree buffers and other clock tree cells
     - 33.92 (1,762 ``sg13g2_buf_16``, 251 others)
     - 5.54 (2,499 ``sg13g2_buf_4``, 16 ``sg13g2_buf_16``, 4 in the delay chain)
     - −28.38
   * - Clock gates
     - none
     - 0.26 (184)
     - +0.26
   * - Other cells on clock nets (repair buffers, clock multiplexers)
     - 0.13
     - 0.18
     - +0.05
   * - Flip-flops
     - 26.32 (7,897)
     - 5.45 (7,942)
     - −20.87
   * - Edge-buffer macros
     - 16.46
     - 16.46
     - 0.00
   * - Bucket-table and block-link macros
     - 1.59
     - 1.58
     - −0.01
   * - Output pads (``ob_clk`` alone 12.41)
     - 13.49
     - 13.49
     - 0.00
   * - Logic, data buffers, delay cells, input pads
     - 2.14
     - 2.35
     - +0.21
   * - Total
     - 94.04
     - 45.31
     - −48.73

The total lies 1.3 mW below the specification's expected 46.6 mW, and within
0.25 mW of runs release-3 and release-4.

Clock tree
----------

``make clock-power`` estimates the tree at the clock tree stage, on placement
wires at the typical corner, with every gate open in 10% of the cycles
(``runs/release-6/clock_power.txt``; release 1.0's column is run cts-8's).

.. list-table:: Clock tree by level, clock tree stage estimate (mW)
   :header-rows: 1
   :widths: 34 33 33

   * - Level
     - Release 1.0
     - Release 1.1
   * - Root and trunk
     - 13.76 (638 ``sg13g2_buf_16``)
     - 2.96 (979 ``sg13g2_buf_4``, 7 ``sg13g2_buf_16``, 8 others)
   * - Leaves
     - 19.05 (1,081 ``sg13g2_buf_16``)
     - 2.73 (1,520 ``sg13g2_buf_4``, 15 ``sg13g2_buf_16``)
   * - Clock gates
     - none
     - 0.48 (184 ``sg13g2_slgcp_1``)
   * - Balancing loads
     - 0.89 (271 cells)
     - none
   * - Clock tree
     - 33.70
     - 6.17
   * - Register clock pins
     - 23.62
     - 5.21

The worst clock edge at the typical corner is 113.5 ps in sign-off's clocks
class, against the limit of 150 ps. On the routed wires at the slow corner
(final stage report) ``clk_core`` reaches its 7,274 clock pins 3.541 to
6.447 ns after the pad, and its 6,297 gated registers arrive 0.065 ns after
its 949 free ones (0.029 ns at the fast corner).

The input FIFO's gated words move the mean of ``ib_clk`` away from the
ungated capture flops. The 544 gated ``ib_clk`` registers arrive 0.038 ns
after the 55 free ones at the slow corner and 0.022 ns at the fast corner. In
sign-off's clocks class the farthest input bus register is 0.090 ns from the
domain's mean at the slow corner, 0.057 ns at the typical and 0.038 ns at the
fast corner, against the limit of 0.5 ns.

Timing
------

``make timing-reports`` on the release database, one mode and corner a
session on sign-off's parasitics, gives (``runs/release-6/timing.txt``):

.. list-table:: Worst slacks, timing reports (ns)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release 1.0 (release-1)
     - Release 1.1 (release-6)
   * - Setup, slow corner, register and macro inputs
     - 0.246
     - 0.745
   * - Hold, fast corner, register and macro inputs
     - 0.055
     - 0.033
   * - Hold, slow corner, register and macro inputs
     - 0.148
     - 0.078
   * - Output bus setup and hold, slow corner
     - 0.816 and 0.098
     - 1.000 and 0.081
   * - Output bus setup and hold, fast corner
     - 0.423 and 1.511
     - 0.493 and 1.504
   * - Output bus change after the ``ob_clk`` edge, slow and fast corners
     - 1.208 to 3.824 and 2.697 to 4.132
     - 1.193 to 3.637 and 2.698 to 4.062

Sign-off's slack class gives the same register and output bus figures. Its
``setup_slack_ns`` of 0.493 ns is the output bus at the fast corner, and its
``hold_slack_ns`` of 0.033 ns the register bank's ``band_rows[0]`` into the
half control at the fast corner. The ``bist`` mode gives the ``func`` figures.
The records of runs release-4 and release-5 first gave sign-off's
``setup_slack_ns`` (0.476 and 0.493 ns) as their slow corner's register
setup. Both were the output bus at the fast corner, and those records now give
the final stage reports' 0.542 and 0.745 ns.

Supplies
--------

Sign-off's static drop is 0.251% on VDD and 0.290% on VSS, against 0.98% and
0.94% in release 1.0. The current density check passes with 26.41 mA drawn on
each net (``runs/release-6/current_density.txt``). Every north supply pad
now feeds the core, 2.700 to 4.458 mA on VDD and 1.691 to 3.709 mA on VSS,
where release 1.0's ``vdd_north_1``, ``vdd_north_2``, ``vss_north_1`` and
``vss_north_2`` fed 0.007 to 0.022 mA.

Drivers without parasitics
--------------------------

The hand-off SPEF read-back (``runs/release-6/views.txt``) gives 574 drivers
without parasitics at each corner, against 326 in release 1.0. They were
listed with ``report_parasitic_annotation -report_unannotated`` on the final
database and ``final_slow.spef`` in a scratch session
(``runs/release-6/unannotated_slow.txt``):

======================================================  =======  ==========================================
Drivers                                                 Count    Why no parasitics
======================================================  =======  ==========================================
Outputs of spare gates                                  411      Left open by design, on no net
Tie-hi cells of clusters without a spare flop           107      Kept free for a fix, on no net
Input ports                                             28       The bond pad overlaps the pad cell's pad
                                                                 pin, so the port net has no routed wire
Pad pins of the output pads                             22       The same abutment on the output side
Gates of the FIFOs' write counts                        6        Dead logic at the FIFO's boundary, with
                                                                 no load (five in release 1.0)
======================================================  =======  ==========================================

Release 1.0's 271 balancing loads of the clock tree are gone, and the spares
bring 518. None of the 574 has a wire to extract.

Scan chains
-----------

Chains 0 to 5 hold 993 flops and chains 6 and 7 hold 992, with three lockup
latches in chain 7 at its clock domain changes. The chains start on half port
registers (chains 0, 1 and 6), an active list entry, a spare flop, output
FIFO words and the SPI slave's edge counter. ``make scan-sim`` shifted every
chain of the final netlist.

Stage times
-----------

===========================================  ==========
Stage                                        Time
===========================================  ==========
Synthesis to stitching                       5.0 min
Clock tree                                   3.9 min
Global route                                 8.4 min
Detailed route                               33.6 min
ECO, first round (5 antenna rounds)          26.9 min
ECO, second round                            10.7 min
Final                                        0.7 min
GDS with seal ring and fill                  24.8 min
Sign-off                                     45.1 min
Own checks                                   8.0 min
===========================================  ==========

Each stage's figures equal run release-5's, whose ECO and final stages were
rerun with the new delay cell names: setup 0.745 ns at the slow corner and
hold 0.033 ns at the fast corner.

Antenna rules without diode credit
----------------------------------

Sign-off's antenna class and the kit's antenna deck credit a diode that only a
higher metal joins. With that credit taken away, the kit's deck ran on this
run's ``final.gds`` in a scratch folder after the run, beside run
drc-extra-2, in 19.5 minutes. It reported no marker in its 31 rule categories
(``runs/release-6/antenna_strict.txt``), where release 1.0's GDS gave one net
at a ratio of 200.34 (run release-1). It is not part of the flow. Commands::

  D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
  sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
      -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
  klayout -b -r strict.drc -rd input=build/rotator/final.gds -rd topcell=rotator -rd report=antenna.lyrdb

Extra DRC rules
---------------

The kit's extra DRC rules ran on this GDS after the run, with no sign-off run
beside it, in run drc-extra-2. Sign-off's DRC passed with them, with no
marker outside the kit's cells.
