eco-3: repair on scaled extraction and a fresh route
====================================================

Run eco-3 is ``flow/eco.tcl`` at commit 3db6f9c on ``8_route.odb`` of run
route-5, on eight threads. It extracts the routed wires with the kit's nominal
rules, scales the capacitance by 1.12 for the slow corner and 0.88 for the fast
one, repairs, and routes every signal net again, as in run eco-2.

On the routed wires the slow setup slack was −0.025 ns and the fast hold slack
−0.036 ns at register and macro inputs::

  routed, slow corner: setup -0.025 ns, hold -0.013 ns
  routed, fast corner: setup 3.997 ns, hold -0.036 ns

The design repair found 30 slew, 15 capacitance and 29 fanout violations and
put 84 buffers on 72 nets. Timing repair upsized 16 cells against its 0.3 ns
margin and ended at −0.025 ns on five endpoints, the read-data flops of
``u_edge_h0_m0``, whose path is the macro's 9.5 ns access time and nine wire
buffers. Hold repair put in 18 buffers. The fresh detailed route converged to
no violation in 25 min, and three antenna rounds added 21 diodes but left one
net over the antenna ratio, the ``A_BIST_ADDR[8]`` input of
``u_edge_h1_m0`` (ratio 413 against 200 on Metal3), because the loop stops
after three rounds. The stage took 44 min and wrote 5,220,367 µm of wire.

.. list-table::
   :header-rows: 1

   * - Figure, register and macro inputs
     - eco-2 (nominal parasitics)
     - eco-3 (sign-off's corners)
   * - Slow setup on the routed input
     - −1.937 ns
     - −0.025 ns
   * - Buffers put in by the design repair
     - 494
     - 84
   * - Slow setup after the fresh route (final stage)
     - −0.505 ns
     - −0.054 ns
   * - Fast hold after the fresh route (final stage)
     - −0.015 ns
     - −0.009 ns
   * - Nets over the antenna ratio
     - 0
     - 1

What failed or went unchecked: the stage leaves −0.054 ns of setup (−0.063 ns
in all) on read-data flops of ``u_edge_h0_m0``, −0.009 ns of hold at one macro input, and
one antenna net. A fourth antenna round or a useful-skew delay on the
read-data flops' clock would be the next changes; neither was run.
