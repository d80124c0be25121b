grt-4: timing lost after the global-route repair
================================================

Run grt-4 is the global-route stage of ``make layout-picture`` at commit
fb6744b, on the clock trees of run cts-6 (the inverted output bus with its
full delay chain, and the capture flops at their macros' read-data pins). It
was stopped after the stage, and the stage was changed before routing.

The stage's timing repair met its 0.15 ns margin, and the stage still ended
far below it (``build/rotator/logs/7_grt.log``)::

  final |  3 | 316 | 69 | 0 | 71 | +0.0% |  0.151 | 0.0 | 0.0 | 0 | .../column_head[11][5]$_DFFE_PP_/D
  [INFO GRT-0012] Found 283 antenna violations.
  [INFO GRT-0302] Inserted 271 jumpers for 191 nets.
  [INFO GRT-0015] Inserted 190 diodes.
  after repair, slow corner: setup -0.750 ns, hold 0.096 ns

The stage report, with the slow corner alone, read −0.523 ns at the
registers. The worst path runs through ``u_sweep/u_parity_fill``, whose 7,111
cells lie on both sides of the lower bucket table (``u_bucket_table_h1``,
y = 1,132 to 1,269 µm). Its ``nand3_1`` at (2,585, 1,331) drives one load at
(2,575, 1,111), 230 µm away across the macro, and the global route takes that
net 700 µm round the macro's east end on Metal2 and Metal3, for 0.177 pF and a
slew of 2.4 ns::

  1  0.177  2.400  1.959  14.553 v u_core/u_sweep/u_parity_fill/_10681_/Y (sg13g2_nand3_1)
                                  -0.523   slack (VIOLATED)

The timing repair had timed its own nets on placement estimates, and the
antenna repair then changed 191 nets and placed 205 diodes after it. Which of
the two cost the 0.9 ns was not separated. The stage now repairs antennas
first, so that the timing repair sees their routes, and then runs a second
round of design and timing repair (0.1 ns setup margin) on the routes of the
first round, with its own incremental route (commit 8a7e3bc).

The output bus read −0.118 ns of setup and 0.192 ns of hold at the slow corner
on the global routes, against 0.007 and 0.193 ns after the trees, so the slow
corner's room shrank from 0.200 to 0.074 ns. The fast corner kept 0.311 ns of
setup and 1.525 ns of hold.

The stage report also stopped at its read-path table on this run, because a
read-data net's first load was now a diode. The table takes the capture flop
from the worst path through the macro's outputs instead.

What went unchecked: this run was not routed in detail, so the estimate's
pessimism on these nets (about 0.2 ns in run route-5) was not measured.
