release-4: release 1.1 with the fixes of run release-3
======================================================

Run release-4 is ``make signoff`` in a fresh clone of commit f2a3c40 with an
empty build folder, on eight threads for the stages after placement. It ran
without a stop from 16:15 to 18:58, 1 hour 55 minutes to the GDS and
44 minutes of sign-off, then every own check. A preview of the kit's extra DRC
rules on run release-3's GDS ran beside the flow stages and was stopped when
sign-off began.

The tool's verdict (excerpt in ``runs/release-4/summary.txt``)::

  SIGNOFF FAIL rotator (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

The three fixes made after run release-3 hold. DRC passes with no marker at
the pad strap jumpers, and the die area is release 1.0's 14,631,000 µm², so
the goals class passes. The scan chain that ended on a capture register now
ends on a spare flop. One port register still misses in the shift mode.

What sign-off found
-------------------

::

  fail port_skew/shift/slow_1p08V_125C/clk_core: 1.3052 ns (at most 1.2), u_core/u_memory/u_edge_h1_m2/read_data[19]$_DFF_P_/CLK at 5.925, mean 4.62; 1 of 52 port registers over

Scan chain 6 started on a capture register of edge macro 2 of half 1, and a
chain's first flop captures from its scan input port, so it is a port register
in the shift mode as much as the last flop is. The capture registers are
clocked from their macro's own buffer (run cts-17), 1.1 to 1.5 ns after the
domain's mean at the slow corner, and this one arrived at 5.925 ns against a
mean of 4.62 ns. The fix of run release-3 moved capture registers off the
chain ends only. Chains 0 and 1 also started on capture registers of
``u_edge_h0_m3`` and stayed within the limit.

The stitching stage now moves the first unit of each walk that holds no
capture register to the chain's start, as it moves the last one to its end
(commit d6141ce). On the placement of the main build the eight chains then
start on half port registers, active list and output FIFO words, a spare flop
and the SPI counter. Registers of those kinds arrived within 0.6 ns of the
mean in this run's shift mode at the slow corner, and ``make check-scan``
passes.

Figures
-------

.. list-table:: Release 1.1 runs (sign-off figures, final stage reports for setup and the output bus)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - release-3
     - release-4
   * - Power on the workload
     - 45.06 mW
     - 45.28 mW
   * - Setup, slow corner, register and macro inputs (final stage report)
     - 0.456 ns
     - 0.542 ns
   * - Hold, every corner
     - 0.046 ns
     - 0.049 ns
   * - Output bus setup and hold, slow corner
     - 1.006 and 0.091 ns
     - 0.978 and 0.084 ns
   * - Output bus setup and hold, fast corner
     - 0.488 and 1.508 ns
     - 0.476 and 1.509 ns
   * - Cell area
     - 1.1235 mm²
     - 1.1151 mm²
   * - Die area
     - 14,667,000 µm²
     - 14,631,000 µm²
   * - DRC markers
     - 25
     - 0
   * - Metal1 current density at cell pins, VDD
     - 0.106 of the limit
     - 0.116 of the limit

Every own check and each failing case passed after sign-off: the floorplan
and outline checks, the scan checks and shift simulation, the four-state
simulation, the routing layers, the current density (26.38 mA drawn on each
net), the pad list and the scan order.

The global route stage took 10 minutes against 31 in run release-3 and the
detailed route 38 minutes against 27.5, with the extra DRC preview and two
unit bench jobs running beside it.

Extra DRC preview
-----------------

Sign-off's DRC with the kit's extra rules (``signoff/rotator_extra.toml``)
ran on run release-3's GDS from 16:16 and was stopped at 18:13 so that it
would not run beside this run's sign-off. Every deck but the long flat one
(extra0) had finished: the extra, density, front-end and well decks gave no
marker, and the back-end deck gave the 25 jumper markers that run release-3
found and the 1,081 bond-pad markers of the kit's cells. The flat deck had
reported 66 rules, all without a marker, when it was stopped. This is not a
result on the release 1.1 GDS and passes nothing.

What was not run
----------------

The fix of chain 6 is judged by the next release run. The hand-off views and
timing reports were not written from this run.
