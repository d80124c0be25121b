Runs
====

Each row is one run of the flow from a clean build folder. Setup and hold are
the slow-corner worst slacks in mode ``func`` (``bist`` gives the same figures),
with 5% OCV, the specification's uncertainty and ideal clocks. Overflow is the
global-route estimate after placement. DRC is not run before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS slow / fast (ns)
     - Overflow
     - DRC
     - Cell area (mm²)
   * - synth-1
     - b00df87
     - synthesis, ``ACTIVE_DEPTH`` 64
     - not run
     - not run
     - not run
     - not run
     - not run
     - 56,629 cells
   * - place-1
     - d84ca16
     - placement, design repair only
     - −12.138
     - −9,778.2
     - −0.525 / −0.216
     - 41
     - not run
     - 0.946
   * - place-2
     - c5a0390
     - placement with setup repair
     - −0.463 at registers and macros, −1.436 at output ports
     - −26.9
     - −0.525 / −0.216
     - 34
     - not run
     - 0.948
   * - stitch-1
     - 7ede569
     - scan chains stitched on place-2, not yet used by the later stages
     - −0.52 at registers and macros, −1.457 at output ports
     - −43.4
     - not reported
     - not run
     - not run
     - not measured
   * - cts-1
     - 54b6400
     - clock trees and repair, clocks propagated
     - 0.127 at registers and macros
     - 0.0
     - 0.050 / 0.027 at registers and macros, −0.832 / −1.150 at the output bus
     - not run
     - not run
     - not measured
   * - cts-2
     - 54b6400
     - clock trees, stopped by a script error before writing
     - 0.166 in the repair session
     - not reported
     - 0.030 in the repair session
     - not run
     - not run
     - not measured
   * - cts-3
     - 54b6400
     - clock trees and repair, clocks propagated
     - 0.200 at registers and macros
     - 0.0
     - 0.055 / 0.023 at registers and macros, −0.880 / −1.200 at the output bus
     - not run
     - not run
     - 1.043
   * - grt-1
     - 54b6400
     - global route, reductions 0.65 and 0.5
     - not reported
     - not reported
     - not reported
     - 1,022
     - not run
     - not measured
   * - grt-2
     - 54b6400
     - global route, reductions 0.3 and 0.1
     - −0.837
     - −17.1
     - −0.185 / −0.276 at registers and macros
     - 0
     - not run
     - not measured
   * - grt-3
     - 54b6400
     - global route with timing repair
     - 0.248 at registers and macros
     - 0.0
     - 0.053 / 0.010 at registers and macros, −0.857 / −1.181 at the output bus
     - 0
     - not run
     - 1.067
   * - route-1
     - 54b6400
     - detailed route, 60 antenna nets left
     - not reported
     - not reported
     - not reported
     - 0
     - 0 router violations
     - 1.067 without fill
   * - route-2
     - 54b6400
     - detailed route with antenna repair
     - not reported
     - not reported
     - not reported
     - 0
     - 0 router violations, 0 antenna nets
     - 1.067 without fill
   * - route-3
     - 6869fab
     - stitched database through detailed route, trial on the RTL before freeze
     - −2.386 on extracted wires
     - −535.1
     - 0.024 / −0.005 at registers and macros
     - 0
     - 0 router violations, 0 antenna nets
     - not measured
   * - eco-1
     - 6869fab
     - incremental repair of route-3, stopped five times
     - +0.023 on the repair's estimate
     - not reported
     - not reported
     - not run
     - not run
     - not measured
   * - route-4
     - 0f1ccf7
     - frozen RTL from synthesis through detailed route
     - −1.937 on extracted wires
     - not reported
     - 0.013 / −0.057 at registers and macros
     - 0
     - 0 router violations, 0 antenna nets
     - not measured
   * - eco-2
     - bfe1418
     - repair on extracted wires and a fresh route
     - +0.177 on the repair's estimate
     - not reported
     - 0.051 on the repair's estimate
     - 0
     - 0 router violations, 0 antenna nets
     - not measured
   * - final-1
     - bfe1418
     - final views, GDS with seal ring and fill, own checks
     - −0.505 on nominal extraction
     - −18.5
     - 0.073 / −0.015 at registers and macros, −0.767 / −1.128 at the output bus
     - not run
     - not run
     - not measured
   * - signoff-1
     - 5fe3325
     - sign-off run on final-1, every check but drc finished
     - −1.310
     - −389.9
     - met at slow, −0.037 at fast; output bus −0.751 / −1.138
     - not run
     - 3,208 M1.b, 8 NW.b1, 48 density windows; LVS clean
     - not measured
   * - signoff-2
     - c6487d7
     - complete sign-off run on final-1, extra DRC rules left out; SIGNOFF FAIL
     - −1.310
     - −389.9
     - met at slow, −0.037 at fast; output bus −0.751 / −1.138
     - not run
     - 48 density windows; LVS clean
     - 1.095
   * - route-5
     - 3db6f9c
     - detailed route with sign-off's parasitic corners in the flow
     - −0.025
     - not reported
     - −0.013 / −0.036
     - 0
     - 0 router violations
     - not measured
   * - eco-3, final-2
     - 3db6f9c, b2ca934
     - ECO stage, final views, GDS with the own metal fill
     - −0.054
     - −0.063
     - +0.100 / −0.009; output bus −0.695 / −1.134
     - 0
     - 0 router violations, 1 antenna net
     - not measured
   * - signoff-3
     - b2ca934
     - complete sign-off run on final-2; SIGNOFF FAIL
     - −0.054
     - −0.063
     - met at slow, −0.0085 at fast; output bus −0.695 / −1.134
     - not run
     - clean with density rules; LVS clean
     - 1.122
   * - eco-4, final-3
     - 9e27dff, ec7a1ab
     - ECO stage with six antenna rounds, final views, GDS
     - −0.054
     - −0.063
     - +0.100 / −0.009; output bus −0.695 / −1.134
     - 0
     - 0 router violations, 0 antenna nets
     - not measured
   * - signoff-4
     - f296114
     - complete sign-off run on final-3; SIGNOFF OPEN
     - −0.054
     - −0.063
     - met at slow, −0.0085 at fast; output bus −0.695 / −1.134
     - not run
     - clean with density rules; LVS clean
     - 1.122
   * - bench-5
     - fa17d1f
     - testbench, mutants and coverage on the RTL; SIGNOFF PARTIAL, 20 of 20 control mutants caught
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - cts-4
     - 06f9289
     - clock trees, output bus launch flops at their pads, same-edge forwarding
     - output bus 2.631
     - not reported
     - output bus −1.182 / −1.339
     - not run
     - not run
     - not measured
   * - cts-5
     - 06f9289
     - clock trees, inverted forwarded clock with three delay cells, capture flops at the macro pins
     - −0.082 at the output bus, 0.184 at registers and macros
     - −0.082
     - 0.191 / 0.046 at registers and macros; output bus 0.291 / 1.571
     - not run
     - not run
     - not measured
   * - cts-6
     - fb6744b
     - clock trees, delay chain with its last buffer
     - 0.007 at the output bus, 0.184 at registers and macros
     - 0.0
     - 0.191 / 0.046 at registers and macros; output bus 0.193 / 1.531
     - not run
     - not run
     - not measured
   * - grt-4
     - fb6744b
     - global route, timing repair before the antenna repair
     - −0.523 at registers and macros, −0.118 at the output bus
     - −0.641
     - 0.104 / 0.020 at registers and macros; output bus 0.192 / 1.525
     - 0
     - not run
     - not measured
   * - grt-5
     - 8a7e3bc
     - global route, antenna repair first, second timing round
     - 0.341 at registers and macros, −0.084 at the output bus (``ob_eoc`` alone)
     - −0.084
     - 0.104 / 0.036 at registers and macros; output bus 0.192 / 1.525
     - 0
     - not run
     - not measured
   * - cts-7
     - 599a5f5
     - clean checkout and build folder, clock trees with the pad nets buffered
     - 0.184 at registers and macros, 0.485 at the output bus
     - 0.0
     - 0.191 / 0.046 at registers and macros; output bus 0.158 / 1.518
     - not run
     - not run
     - not measured
   * - grt-6
     - 599a5f5
     - global route of the same run
     - 0.057 at registers and macros, 0.477 at the output bus
     - 0.0
     - 0.104 / 0.029 at registers and macros; output bus 0.157 / 1.512
     - 0
     - not run
     - not measured
   * - route-6
     - 599a5f5
     - detailed route of the same run, three antenna rounds
     - 0.476 (both corners in one session)
     - not reported
     - −0.060 / −0.058 (both corners in one session)
     - 0
     - 0 router violations, 0 antenna violations
     - not measured
   * - eco-5
     - 599a5f5
     - incremental ECO, then final extraction
     - −0.418 through one ECO fanout buffer; 0.768 at the output bus
     - −40.8
     - 0.100 / 0.028 at registers and macros; output bus 0.096 / 1.511
     - 0
     - 0 router violations
     - not measured
   * - eco-6
     - 9f300c3
     - incremental ECO with buffers of drive 4 and more, then final extraction
     - 0.235 at registers and macros, 0.768 at the output bus
     - 0.0
     - 0.100 / 0.028 at registers and macros; output bus 0.096 / 1.511
     - 0
     - 0 router violations
     - not measured
   * - signoff-5
     - 9f300c3
     - ``make signoff`` from a clean checkout, SIGNOFF FAIL (grid, ir, stale pending rows; clocks open)
     - 0.235
     - 0.0
     - 0.028 at the fast corner
     - 0
     - DRC and LVS clean
     - 1.112
   * - eco-7
     - 676ce1a
     - clock trees with leaf buffers for far trunk registers, routing, ECO at a hold margin of 0.03 ns, final extraction; working build folder
     - 0.242 at registers and macros, 0.816 at the output bus
     - 0.0
     - 0.136 / −0.012 at registers and macros; output bus 0.098 / 1.511
     - 0
     - 0 router violations
     - not measured
   * - release-1
     - 4acdaff
     - ``make signoff`` from a clean checkout, SIGNOFF PASS; own current density check misses on one Metal1 rail
     - 0.246 at registers and macros, 0.816 at the output bus
     - 0.0
     - 0.148 / 0.055 at registers and macros; output bus 0.098 / 1.511
     - 0
     - DRC and LVS clean
     - 1.113
   * - release-2
     - 74ae939
     - ``make signoff`` from a clean checkout, SIGNOFF PASS and every own check passed; layout identical to release-1's
     - 0.246 at registers and macros, 0.816 at the output bus
     - 0.0
     - 0.148 / 0.055 at registers and macros; output bus 0.098 / 1.511
     - 0
     - DRC and LVS clean
     - 1.113
   * - spares-1
     - 0142d40
     - placement with 137 spare clusters, stitching and the clock tree stage
     - 0.164 after the tree, clocks propagated, estimated wires
     - 0.0
     - 0.189 / 0.036 after the tree
     - not run
     - not run
     - not measured
   * - cts-8
     - 35f0bcc
     - clean build folder to the clock trees, drive-4 leaves and trunk without dummy loads
     - 0.202 at registers and macros, 0.491 at the output bus
     - 0.0
     - 0.108 / 0.055 at registers and macros; output bus 0.150 / 1.515
     - not run
     - not run
     - not measured
   * - synth-2
     - 5f81121
     - synthesis of the RTL with 184 clock gates
     - not run
     - not run
     - not run
     - not run
     - not run
     - 48,247 cells
   * - cts-9
     - ffe3f5f
     - clean build folder to the clock trees with 184 clock gates, from a copy of the RTL with seven arrays packed
     - 0.140 at registers and macros, 0.771 at the output bus
     - 0.0
     - 0.067 / 0.039 at registers and macros; output bus 0.146 / 1.515
     - not run
     - not run
     - not measured
   * - cts-10
     - 7853210 in part
     - clock trees of cts-9's stitched database, gates hung by arrival
     - −0.116 at registers and macros
     - −0.717
     - 0.042 / 0.043 at registers and macros
     - not run
     - not run
     - not measured
   * - cts-11
     - 7853210 in part
     - the same with far leaf registers buffered at the driver
     - −0.116 at registers and macros
     - −0.718
     - 0.042 / 0.043 at registers and macros
     - not run
     - not run
     - not measured
   * - cts-12
     - 7853210
     - the same with a second setup repair
     - 0.151 at registers and macros, 0.771 at the output bus
     - 0.0
     - 0.038 / 0.042 at registers and macros; output bus 0.146 / 1.515
     - not run
     - not run
     - not measured
   * - cts-13
     - 8c3e664
     - clean build folder to the clock trees with the merged gating RTL, gates moved to their registers first
     - 0.115 at registers and macros, 0.856 at the output bus
     - 0.0
     - 0.045 / 0.045 at registers and macros; output bus 0.142 / 1.514
     - not run
     - not run
     - not measured
   * - cts-14
     - 30a53e2
     - clock trees of cts-13's stitched database, far leaf registers on branches of two buffers
     - 0.115 at registers and macros, 0.856 at the output bus
     - 0.0
     - 0.058 / 0.045 at registers and macros; output bus 0.142 / 1.514
     - not run
     - not run
     - not measured
   * - cts-15
     - 30a53e2 with the gate step changed
     - the same with gates moved to the register nearest their centre
     - 0.115 at registers and macros, 0.856 at the output bus
     - 0.0
     - 0.058 / 0.045 at registers and macros; output bus 0.142 / 1.514
     - not run
     - not run
     - not measured
   * - cts-16
     - 1bc394c
     - the same without moving the gates
     - 0.115 at registers and macros, 0.856 at the output bus
     - 0.0
     - 0.058 / 0.045 at registers and macros; output bus 0.142 / 1.514
     - not run
     - not run
     - not measured
   * - cts-17
     - 8d6c035
     - clock trees with each capture gate on its macro's clock buffer
     - 0.206 at registers and macros, 0.856 at the output bus
     - 0.0
     - 0.040 / 0.050 at registers and macros; output bus 0.143 / 1.514
     - not run
     - not run
     - not measured
   * - release-3
     - f8ca203, then c6b2aef from the ECO stage
     - ``make signoff`` from a clean checkout of release 1.1, SIGNOFF FAIL on drc, clocks and goals; 45.06 mW
     - 0.456 at registers and macros, 1.006 at the output bus
     - 0.0
     - 0.053 / 0.046 at registers and macros; output bus 0.091 / 1.508
     - 0
     - LVS clean; 25 TopMetal1 and TopVia2 markers at the new pad strap jumpers
     - 1.124
   * - release-4
     - f2a3c40
     - ``make signoff`` from a clean checkout of release 1.1, SIGNOFF FAIL on clocks (a capture register at a scan chain start); 45.28 mW
     - 0.542 at registers and macros, 0.978 at the output bus
     - 0.0
     - 0.085 / 0.049 at registers and macros; output bus 0.084 / 1.509
     - 0
     - LVS and DRC clean
     - 1.115
   * - release-5
     - d6141ce
     - ``make signoff`` from a clean checkout of release 1.1, SIGNOFF FAIL on every class that reads the final netlist, which held a top-level ECO net named with a digit first
     - 0.745 at registers and macros, 1.000 at the output bus
     - 0.0
     - 0.078 / 0.033 at registers and macros; output bus 0.081 / 1.504
     - 0
     - LVS and DRC clean
     - 1.116
   * - release-6
     - 9991d70
     - ``make signoff`` from a clean checkout of release 1.1, SIGNOFF PASS; 45.31 mW; the release run, tagged ``v1.1``
     - 0.745 at registers and macros, 1.000 at the output bus
     - 0.0
     - 0.078 / 0.033 at registers and macros; output bus 0.081 / 1.504
     - 0
     - LVS and DRC clean
     - 1.116
   * - rev1-1
     - 27c6536
     - ``make signoff-revision`` on release-6's database: metal revision 1, SIGNOFF PASS with ``frozen``; 16 nets routed, no cell changed
     - 0.745 at registers and macros, 1.000 at the output bus
     - 0.0
     - 0.078 / 0.034 at registers and macros; output bus 0.081 / 1.504
     - 0
     - LVS and DRC clean
     - 1.116
   * - release-7
     - bc2792e
     - ``make signoff`` from a clean checkout of release 1.2: release 1.1 and metal revision 1 with ``frozen``, both SIGNOFF PASS, each database equal to release-6's and rev1-1's; the release run, tagged ``v1.2``
     - 0.745 at registers and macros, 1.000 at the output bus
     - 0.0
     - 0.078 / 0.034 at registers and macros (release 1.1: 0.033); output bus 0.081 / 1.504
     - 0
     - LVS and DRC clean
     - 1.116
   * - grade-1
     - 2179b3c
     - global route at 10.0 ns, release 1.2's RTL and tree; stopped in the repair
     - −1.677 after the tree, −1.731 at global route, at 10.0 ns
     - not read
     - 0.009 after the tree
     - not read
     - not run
     - not read
   * - grade-2
     - 2179b3c
     - as grade-1 with a tree of ``sg13g2_buf_16`` at 300 µm; stopped in the repair
     - −0.617 after the tree, −0.931 at global route, at 10.0 ns
     - not read
     - 0.069 / 0.046 after the tree
     - not read
     - not run
     - not read
   * - tree-1
     - 09a8ccb
     - five clock trees built alone on grade-3's stitched database (``make tree-probe``)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
   * - place-3
     - 4ba89f9
     - placement of release 1.2's RTL and of the active list's compares ahead, timed at 10.0 ns with ideal clocks
     - active-list loop −3.646 and −0.478 at 10.0 ns
     - not read
     - not timed
     - not read
     - not run
     - 0.732 synthesized
   * - grade-3
     - 09a8ccb
     - global route at 10.0 ns, release 1.2's RTL with the grade's tree; stopped in the repair
     - −0.335 after the tree, −0.293 at global route, at 10.0 ns
     - −4.861 after the tree
     - 0.099 / 0.034 after the tree
     - not read
     - not run
     - not read
   * - grade-4
     - f9fcb16
     - global route at 10.0 ns with the active list's compares ahead and the grade's tree; detailed route stopped
     - +0.206 after the tree, +0.074 at global route, at 10.0 ns
     - 0.0
     - 0.060 / 0.049 at global route
     - 0
     - not run
     - not read
   * - speed-1
     - bc2792e
     - release 1.2 rebuilt from tag ``v1.2``, its global route and final databases timed at 10.0 ns by ``make timing-classes``
     - −1.422 at global route, −0.966 on the final database, at 10.0 ns
     - not read
     - no hold miss at 10.0 ns
     - not read
     - not run
     - not read
   * - grade-5
     - df18436
     - every stage to the final database at 10.0 ns with both compares ahead, and sign-off's layout and timing checks in both configurations
     - +0.456 on the final database at 10.0 ns; sign-off +0.497 at 85 MHz and +0.456 at 100 MHz
     - 0.0
     - 0.077 / −0.004 on the final database, one macro input
     - 0
     - not run
     - not read
   * - mend-1
     - 9965439
     - the mended resets, SPI hand-off and end-of-row entries, every stage to the GDS at 10.0 ns with the clock edge stage, and ``make signoff`` with ``signoff/rotator.toml``, SIGNOFF PASS
     - +0.471 on the final database at 10.0 ns; sign-off +2.182 for registers and +0.999 for the output bus at 85 MHz
     - 0.0
     - 0.116 / 0.052
     - 0
     - 0
     - 1.128
   * - mend-2
     - 5c7aef9
     - frames without ``spi_sclk`` edges mended, every stage to the GDS at 10.0 ns with pin diodes in the ECO and every ECO round routed in full, and ``make signoff`` with ``signoff/rotator.toml``, SIGNOFF PASS
     - +0.462 on the final database at 10.0 ns; sign-off +1.868 for registers and +0.731 for the output bus at 85 MHz
     - 0.0
     - 0.098 / 0.052
     - 0
     - 0
     - 1.131
   * - mend-3
     - fc3a21d
     - the ``spi_cs_n`` synchronizer left out of reset, every stage to the GDS at 10.0 ns, and ``make signoff`` with ``signoff/rotator.toml``, SIGNOFF PASS
     - +0.477 on the final database at 10.0 ns; sign-off +0.397 over all endpoints at 85 MHz
     - 0.0
     - 0.071 / 0.050
     - 0
     - 0
     - 1.136

Records: `synth-1 <synth-1.rst>`_, `cts-4 <cts-4.rst>`_, `cts-5 <cts-5.rst>`_, `grt-4 <grt-4.rst>`_, `grt-5 <grt-5.rst>`_, `eco-5 <eco-5.rst>`_, `eco-6 <eco-6.rst>`_, `signoff-5 <signoff-5.rst>`_, `eco-7 <eco-7.rst>`_, `release-1 <release-1.rst>`_, `supply-1 <supply-1.rst>`_, `release-2 <release-2.rst>`_, `place-1 <place-1.rst>`_,
`place-2 <place-2.rst>`_, `stitch-1 <stitch-1.rst>`_, `cts-1 <cts-1.rst>`_, `cts-2 <cts-2.rst>`_,
`cts-3 <cts-3.rst>`_, `grt-1 <grt-1.rst>`_, `grt-2 <grt-2.rst>`_,
`grt-3 <grt-3.rst>`_, `route-1 <route-1.rst>`_, `route-2 <route-2.rst>`_,
`route-3 <route-3.rst>`_, `eco-1 <eco-1.rst>`_, `route-4 <route-4.rst>`_,
`eco-2 <eco-2.rst>`_, `final-1 <final-1.rst>`_, `signoff-1 <signoff-1.rst>`_,
`signoff-2 <signoff-2.rst>`_, `route-5 <route-5.rst>`_, `eco-3 <eco-3.rst>`_,
`final-2 <final-2.rst>`_, `signoff-3 <signoff-3.rst>`_, `eco-4 <eco-4.rst>`_,
`signoff-4 <signoff-4.rst>`_, `bench-5 <bench-5.rst>`_, `spares-1 <spares-1.rst>`_, `cts-8 <cts-8.rst>`_,
`synth-2 <synth-2.rst>`_, `cts-9 <cts-9.rst>`_, `cts-10 <cts-10.rst>`_, `cts-13 <cts-13.rst>`_,
`cts-17 <cts-17.rst>`_, `diodes-1 <diodes-1.rst>`_, `parasitics-1 <parasitics-1.rst>`_,
`drc-extra-1 <drc-extra-1.rst>`_, `release-3 <release-3.rst>`_, `release-4 <release-4.rst>`_, `release-5 <release-5.rst>`_, `release-6 <release-6.rst>`_, `drc-extra-2 <drc-extra-2.rst>`_, `rev1-1 <rev1-1.rst>`_, `release-7 <release-7.rst>`_, `grade-1 <grade-1.rst>`_, `grade-2 <grade-2.rst>`_, `tree-1 <tree-1.rst>`_, `place-3 <place-3.rst>`_, `grade-3 <grade-3.rst>`_, `grade-4 <grade-4.rst>`_, `speed-1 <speed-1.rst>`_, `grade-5 <grade-5.rst>`_, `mend-1 <mend-1.rst>`_, `mend-2 <mend-2.rst>`_, `mend-3 <mend-3.rst>`_.

From cts-1 on, clocks are propagated, each corner is timed in a session of
its own, and the rows give the slow corner's setup and both corners' hold.

The clock-tree and routing runs up to route-2 start from the placed database
of place-2, so they hold scan flops without stitched chains. From route-3 on,
they start from the stitched database, and from eco-1 on the slacks on routed
wires come from extraction; the row of signoff-1 gives sign-off's own figures.
