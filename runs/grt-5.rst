grt-5: antenna repair first and a second timing round
=====================================================

Run grt-5 is the global-route stage at commit 8a7e3bc on the clock trees of
run cts-6, with the changes that run grt-4 called for. The stage repairs
antennas on the first global routes, then repairs slew, capacitance, setup
and hold, routes the repaired nets again, and repeats the design and timing
repair once on those routes. It was stopped at the start of detailed routing
when its output bus figures showed a fault in the stitching stage.

The stage's own figures, both corners loaded (``build/rotator/logs/7_grt.log``)::

  after the first repair, slow corner: setup 0.019 ns, hold 0.096 ns
  after repair, slow corner: setup 0.117 ns, hold 0.096 ns
  after repair, fast corner: setup 3.568 ns, hold 0.050 ns

The antenna repair placed 308 and 14 jumpers and 234 diodes in three rounds
and left none. The first timing round put 638 buffers on 431 nets and 149
hold buffers, and the second round 66 buffers on 90 nets.

.. list-table:: Slack on the global routes, one corner loaded (stage reports)
   :header-rows: 1

   * - Check
     - grt-4 (ns)
     - grt-5 (ns)
   * - Slow setup at registers and macros
     - −0.523
     - 0.341
   * - Slow setup at the output bus
     - −0.118
     - −0.084
   * - Slow hold at the output bus
     - 0.192
     - 0.192
   * - Fast setup at the output bus
     - 0.311
     - 0.382
   * - Fast hold at registers and macros
     - 0.020
     - 0.036

Only one bit of the output bus missed. A report of each bit's paths at the
slow corner (a script of the session, not kept) showed the other 18 bits with
0.52 to 1.34 ns of setup and 0.19 to 0.83 ns of hold, and ``ob_eoc`` 0.7 ns
later than the rest::

  ob_valid max slack  1.303 ... bus_valid$_DFF_PN0_/Q=3.605          u_pad_ob_valid/pad=8.193
  ob_eoc   max slack -0.084 ... bus_end_of_column$_DFF_PN0_/Q=4.258  u_pad_ob_eoc/pad=9.580

The scan chain leaves the ``ob_eoc`` launch flop at x = 4,152 µm for the scan
input of ``bus_data[1]`` at x = 2,602 µm, so the flop's pad net carried a
1.55 mm wire and reached the pad with a slow edge. The stitching stage now
puts an ``sg13g2_buf_1`` beside each flop that drives an output pad directly
and moves the flop's other loads behind it (commit 599a5f5). It found ten
such flops. ``make check-scan`` passes on the new stitching.

What went unchecked: this run was not routed in detail. The bits that reach
their pads through the scan-out multiplexers were not changed; ``ob_data[0]``
is the latest of them, at 0.516 ns of setup.
