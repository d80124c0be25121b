eco-6: the ECO stage with strong fanout buffers
===============================================

Run eco-6 is the ECO and final stages of the clean run of run eco-5, continued
at commit 9f300c3 from the kept route-6 database and its extraction. The only
change is that the ECO stage's design repair uses no buffer below drive 4 and
no delay cell. It added the same 20 buffers on 16 nets as in run eco-5, all
``sg13g2_buf_4`` to ``sg13g2_buf_16``, found no setup miss, repaired hold to
0.037 ns, and changed 25 cells in all. The stage took 16 minutes on eight
threads.

The buffer that set eco-5's misses now reads (``runs/eco-6/timing_final.txt``)::

  8  0.186  0.306  0.341   5.619 ^ fanout17748/X (sg13g2_buf_4)
                           0.235   slack (MET)

.. list-table:: After the ECO, extracted, one corner loaded
   :header-rows: 1

   * - Check
     - eco-5 slow (ns)
     - eco-6 slow (ns)
     - eco-6 fast (ns)
   * - Setup at registers and macros
     - −0.418
     - 0.235
     - 4.041
   * - Total negative setup slack
     - −40.8
     - 0.0
     - 0.0
   * - Hold at registers and macros
     - 0.100
     - 0.100
     - 0.028
   * - Output bus setup
     - 0.768
     - 0.768
     - 0.408
   * - Output bus hold
     - 0.096
     - 0.096
     - 1.511

Modes ``func`` and ``bist`` give the same figures. The edge macros' read paths
have 1.39 to 1.51 ns of slack at the slow corner, the links 3.11 and 3.47 ns,
and the bucket tables 4.8 and 4.9 ns. Every edge macro's capture clock lies
within 0.19 ns of the macro's own, and the bucket tables' capture clocks 0.40
and 0.47 ns before theirs.

The output bus changes 1.206 to 3.873 ns after the ``ob_clk`` edge at the pins
at the slow corner and 2.704 to 4.149 ns at the fast corner, inside the window
of 1.25 to 4.50 ns that the specification derives. Its worst setup is
``ob_data[0]``, which passes the scan-out multiplexer, and its worst hold
``ob_eoc``.

The report's limit lists show the board's 10 pF on every output pad against
the pad cells' own 2.1 pF and 1.2 ns, which sign-off judges against the pads'
tables instead, and two buffers over the fanout limit of 8
(``u_core/fanout17759`` with 11 loads, ``u_core/u_memory/fanout17756`` with 9).
A look at the database shows eight gates and three diodes, and eight gates and
one diode, so both stay within the limit once the diodes are set aside, as
sign-off does.

What was not checked here: the stage reports time the ``shift`` mode only at
sign-off. The typical corner is timed only by sign-off.
