release-3: release 1.1, clock gates, drive-4 tree and spare cells
=================================================================

Run release-3 is ``make signoff`` in a fresh clone of the release 1.1 work
with an empty build folder, on eight threads for the stages after placement.
It is not one uninterrupted run. It started at commit f8ca203 at 12:15 and
stopped in the first ECO round at 13:31 on a script error. The ECO stage's
delay cell step read the setup slack of each hold endpoint with one
``get_property`` on the paths that ``find_timing_paths`` returned, and for
one endpoint of the gated design that was a list of paths (STA-2201). The
step now takes the least slack of every path (commit c6b2aef; f476b5e fixed
only an empty list and stopped at the same place). The clone was brought to
c6b2aef, which changes no stage before the ECO, and ``make signoff`` went on
from the ECO stage in the same build folder at 13:49, with every earlier
stage kept by its content stamp. A first clone, at commit c20e522, had
stopped at global route after 17 minutes, where setting the antenna diodes
aside left the global-route parasitics inconsistent (EST-0104); commit
f8ca203 keeps the plain design repair there (run diodes-1).

The tool's verdict (excerpt in ``runs/release-3/summary.txt``)::

  SIGNOFF FAIL rotator (not signed off): 26 passed; failed: drc, clocks, goals; not applicable: frozen, rebuilt, levels, faults, record

Power, timing, the drop and the current density meet their targets by wide
margins, and LVS, the function checks and the proofs pass. The three failing
classes come from the release 1.1 work, and each has a fix in the flow since
the run, as described under What sign-off found.

Power
-----

Sign-off's power item gives 45.06 mW on the workload, against 94.04 mW in
release 1.0 (run release-2) and the goal of 55 mW. ``make power-groups`` on
the run's instance table gives (excerpt in ``runs/release-3/power_groups.txt``):

.. list-table:: Power by group on the workload, typical corner (mW)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Group
     - Release 1.0 (release-2)
     - Release 1.1 (release-3)
     - Change
   * - Clock tree buffers and other clock tree cells
     - 33.92 (1,762 ``sg13g2_buf_16``, 251 others)
     - 5.32 (2,483 ``sg13g2_buf_4``, 16 ``sg13g2_buf_16``, 5 in the delay chain)
     - −28.60
   * - Clock gates
     - none
     - 0.26 (184)
     - +0.26
   * - Other cells on clock nets (repair buffers, clock multiplexers)
     - 0.13
     - 0.14
     - 0.00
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
     - 1.59
     - 0.00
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
     - 45.06
     - −48.98

The total lies 1.5 mW below the specification's expected 46.6 mW. The flops
and clock cells of each gated group take a small part of their release 1.0
power: the 1,600 flops of the merge column tails 0.024 mW of internal power
against 5.117 mW, the input FIFO words 0.023 against 2.153 mW. The groups that
open most often keep the most: the active list (0.352 against 1.692 mW), the
edge macro capture registers (0.323 against 1.630 mW) and the bucket pass
pipeline (0.287 against 1.003 mW).

Clock tree
----------

``make clock-power`` estimates the tree at the clock tree stage, on placement
wires at the typical corner, with every gate open in 10% of the cycles (run
cts-8 for release 1.0's tree; excerpt in ``runs/release-3/clock_power.txt``).
Sign-off's figure on the routed wires and the workload's activity is lower,
5.72 mW for the tree, the gates and the other cells on clock nets.

.. list-table:: Clock tree by level, clock tree stage estimate (mW)
   :header-rows: 1
   :widths: 34 33 33

   * - Level
     - Release 1.0
     - Release 1.1
   * - Root and trunk
     - 13.76 (638 ``sg13g2_buf_16``)
     - 2.88 (954 ``sg13g2_buf_4``, 6 ``sg13g2_buf_16``, 8 others)
   * - Leaves
     - 19.05 (1,081 ``sg13g2_buf_16``)
     - 2.74 (1,529 ``sg13g2_buf_4``, 15 ``sg13g2_buf_16``)
   * - Clock gates
     - none
     - 0.48 (184 ``sg13g2_slgcp_1``)
   * - Balancing loads
     - 0.89 (271 cells)
     - none
   * - Clock tree
     - 33.70
     - 6.10
   * - Register clock pins
     - 23.62
     - 5.21

The worst clock edge at the typical corner is 118.8 ps, at a merge column
tail register, against the limit of 150 ps.

The capture registers of each memory wrapper are clocked from their macro's
own buffer (run cts-17), so they follow the macro by the gate and a leaf:
about 1.1 ns at the slow corner on the routed wires. The edge macros' read
paths have 2.53 to 2.62 ns at the slow corner, against 1.33 to 1.52 ns in
release 1.0.

Gating the input FIFO's 544 words puts most of the 599 ``ib_clk`` registers
behind gates. On the routed wires the gated ``ib_clk`` registers arrive
0.072 ns after the free ones at the slow corner and 0.033 ns at the fast
corner, and the input bus capture flops lie at most 0.104 ns (slow) and
0.041 ns (fast) from their domain's mean arrival (final stage reports). For
``clk_core`` the gated registers arrive 0.189 ns (slow) and 0.078 ns (fast)
after the free ones.

Timing
------

Every setup and hold figure of the final stage reports is met, and sign-off's
slack, corners and electrical classes pass. The final stage reports, one mode
and corner a session on the extracted wires scaled to sign-off's corners,
give:

.. list-table:: Worst slacks, final stage reports (ns)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release 1.0 (release-1)
     - Release 1.1 (release-3)
   * - Setup, slow corner, register and macro inputs
     - 0.246
     - 0.456
   * - Hold, fast corner, register and macro inputs
     - 0.055
     - 0.046
   * - Hold, slow corner, register and macro inputs
     - 0.148
     - 0.053
   * - Output bus setup and hold, slow corner
     - 0.816 and 0.098
     - 1.006 and 0.091
   * - Output bus setup and hold, fast corner
     - 0.423 and 1.511
     - 0.488 and 1.508
   * - Output bus change after the ``ob_clk`` edge, slow and fast corners
     - 1.208 to 3.824 and 2.697 to 4.132
     - 1.210 to 3.625 and 2.697 to 4.066

The ``clk_core`` tree is slower and wider than release 1.0's, 3.67 to 6.81 ns
of latency at the slow corner on the routed wires, against 3.06 to 3.86 ns in
release 1.0 (run release-2), because a trunk of drive-4 buffers every 100 µm reaches
the far corners later and the capture registers follow their macros. The
clock tree stage's hold repair added about 2,500 buffers, against 777 in
release 1.0, many of them on scan paths between registers behind different
gates. The global route stage took 31 minutes, against 10.5, most of it in
its design repair of 71,000 nets.

Supplies
--------

Sign-off's drop is 0.243% on VDD and 0.252% on VSS, against 0.98% and 0.94%
in release 1.0, with the lower power and the north pads joined to the ring.
The current density check passes, with Metal1 at 0.106 of its limit at cell
pins and 0.100 on rails, against 0.444 and 0.256. The north supply pads now
feed the core (``runs/release-3/current_density.txt``):

.. list-table:: Current from the VDD pads (mA)
   :header-rows: 1
   :widths: 40 30 30

   * - Pad
     - Release 1.0 (release-2)
     - Release 1.1 (release-3)
   * - ``vdd_north_0`` to ``vdd_north_3``
     - 4.978, 0.022, 0.017, 3.838
     - 2.712, 4.486, 3.715, 2.809
   * - ``vdd_west_0``, ``vdd_west_1``
     - 17.603, 10.573
     - 4.376, 1.671
   * - ``vdd_east_0``, ``vdd_east_1``
     - 15.039, 14.933
     - 3.938, 2.493
   * - All eight
     - 67.0
     - 26.2

What sign-off found
-------------------

Three classes failed, each on a fault of the release 1.1 work, not of the
design's function:

* ``drc``: 7 TopMetal1 spacing or notch markers (TM1.b) and 18 TopVia2 width
  and spacing markers (TV2.a, TV2.b), all at the new TopMetal1 jumpers that
  join the north and south pad straps to the inner ring. The jumper search
  kept 2 µm from the other net's TopMetal1 alone, so some jumpers were laid
  against a stripe of their own net, or on the ring's corner, where their
  TopVia2 cuts overlapped the grid's own. The search now keeps 2 µm from
  every TopMetal1 shape and via (commit 0998954). On this run's grid stage
  it joins 239 straps and leaves 8 without room, and every jumper stands at
  least 2.0 µm from other TopMetal1 and vias. All eight north supply pads
  keep their straps joined.
* ``clocks``: one port register in the shift mode, at the slow corner::

    fail port_skew/shift/slow_1p08V_125C/clk_core: 1.206 ns (at most 1.2), u_core/u_memory/u_edge_h0_m2/read_data[49]$_DFF_P_/CLK at 5.886, mean 4.68; 1 of 51 port registers over

  The last flop of chain 0 was a capture register of an edge macro, clocked
  from the macro's own buffer (run cts-17), and it launches to the scan
  output ``ob_data[0]``. The stitching stage now moves the last unit of each
  chain's walk that holds no capture register to the chain's end (commit
  0f335c3), and chain 0 then ends on a spare flop.
* ``goals``: ``die_area_um2`` 14,667,000 against at most 14,631,100. The
  floorplan derives the core height from the synthesized area at 53%, and the
  clock gates' 17,000 µm² more gave one row more than release 1.0's outline.
  The floorplan now holds the core at release 1.0's 620 rows, and the floorplan
  check tests that outline with the starting utilization (commit ec28a67).

Every other class passed, among them power (45.06 mW), ir, grid, lvs (26 of
26), routing, antenna, gatesim (24 of 24), equiv, rtl, crossings, structure,
slack (60 of 60), electrical, corners, bench (18 of 18), coverage and mutants
(27 of 30 and 19 of 20, with survivors 26, 28, 29 and 105, as design review
finding G2 describes). None of the three fixes has been judged by a routed
run or by sign-off.

Own checks
----------

After sign-off, ``make signoff`` ran every own check, and each one and each
failing case passed: the floorplan and outline checks, the scan checks, the
scan shift simulation (with its case of a gate tied closed in shift), the
four-state simulation, the routing layers, the current density with both of
its cases, the pad list and the scan order. The run's wall time was 76
minutes to the first stop and 118 minutes from the ECO stage to the end.

Stage times
-----------

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - release-2
     - release-3
   * - Synthesis to stitched placement
     - 8 min
     - 6 min
   * - Clock trees
     - 2.5 min
     - 6 min
   * - Global route with antenna and timing repair
     - 10.5 min
     - 31 min
   * - Detailed route
     - 31.5 min
     - 27.5 min
   * - Extraction and two ECO rounds
     - 22 min
     - 32 min
   * - Final database and stage reports
     - 3 min
     - 2.5 min
   * - GDS, seal ring and fills
     - 30.5 min
     - 27 min
   * - Sign-off
     - 49 min
     - 48 min

The global route stage's design repair took most of its time, where each
thousand nets took about half a minute, five times release-2's rate; its
cause was not looked into.

What was not run
----------------

The three fixes above have not been judged by a routed run or by sign-off,
so release 1.1 is not signed off and is not tagged. The kit's extra DRC rules
have not run on a release 1.1 GDS; on release 1.0's layout they pass (run
drc-extra-1). The hand-off views, timing reports and pad list were not
written from this run. The kit's antenna deck without its diode credit was
not run.
