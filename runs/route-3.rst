route-3: first route of the stitched database
=============================================

Run route-3 took the stitched database (``5_stitch.odb``, 8 chains of 983
flops) of commit 6869fab through the clock tree, global route and detailed
route stages, with the clock tree's hold margin raised from 0.03 to 0.06 ns.
The RTL was that of commit 6869fab, before the blank-line overflow change, so
this run served as a trial of the stages after routing and its database is not
the one handed over.

The clock tree stage built 1,563 buffers on ``clk_core`` (22 to 23 levels),
then inserted 36 setup and 702 hold buffers. Global routing ended with no
overflow, 3,752 diodes at the macro edges and 275 more from antenna repair.
The detailed route converged in seven passes (28,509 to 0 violations, 19.7 min)
and three antenna rounds added 178 diodes, each round ending with no
violation. The stage took 35 min and left 5,135,249 µm of wire, 477,403 vias
and 1,017,779 fill cells.

Timing on the routed wires, from OpenRCX with the platform's nominal rules
and both corners loaded, read far worse than the global routes had promised::

  global routes, slow corner: setup  0.013 ns, hold  0.065 ns
  routed,        slow corner: setup -2.386 ns, hold  0.024 ns
  routed,        fast corner: setup  4.060 ns, hold -0.005 ns

The worst path ends in the parity fill. A ``sg13g2_nand3_1`` drives net
``u_parity_fill/_05480_``, whose two pins are 280 µm apart; the global route
estimated 0.125 pF for it and extraction gives 0.250 pF, with a slew of
3.5 ns. Over all nets extraction gives 0.96 times the global-route
capacitance, so the loss comes from detours of a few hundred nets, not from
the wire model. 554 endpoints failed, with −535 ns of total negative slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (grt-4)
     - Routed and extracted (route-3)
   * - Slow setup WNS at registers and macros
     - +0.013 ns
     - −2.386 ns
   * - Fast hold WNS at registers and macros
     - −0.047 ns
     - −0.005 ns
   * - Net ``u_parity_fill/_05480_``
     - 0.125 pF
     - 0.250 pF

What failed or was not checked: the routed database of this run was not
repaired (run eco-1), and no sign-off check ran on it beyond the layout and
decks trial in run final-1.
