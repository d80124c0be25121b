signoff-1: the first sign-off run on the whole design
=====================================================

Run signoff-1 is ``signoff run signoff/rotator.toml --record`` at commit 5fe3325
on the outputs of run final-1 (``build/rotator/final.odb``, ``final.gds`` and
the synthesized netlist). The first attempt, with a trial decks run and other
jobs beside it, was stopped by the kernel's out-of-memory killer when
sign-off's own process reached 25 GB; this run had the machine to itself.

When this record was written the run had finished every check but ``drc``,
whose last two flat decks (``extra0`` and ``extra4``) had run for over two hours. The
markers below come from the decks that had finished. No verdict line exists yet, and ``--record`` has not written
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
     - Result
   * - Function
     - lock, design, bench (18 items), coverage, mutants, gatesim (24 items)
     - all pass; one mutant survives in control logic, as the design review
       records
   * - Logic
     - size, equiv, rtl, structure, crossings
     - all pass; ``rtl`` rests 13 of 26,958 compare points on 20,000 random
       cycles
   * - Layout
     - placement, macros, grid, antenna, power, ir
     - all pass
   * - Layout
     - routing
     - ``top_layer`` fails on the ports' terminals on the bond pads (a tool
       row, with an own check standing in); the router check, opens, shorts and
       die bounds pass
   * - Timing
     - corners, parasitics, clocks, sdc, constrained, exceptions
     - all pass
   * - Timing
     - slack
     - setup −1.310 ns at the slow corner, hold −0.037 ns at the fast corner,
       output bus hold −0.751 / −1.014 / −1.138 ns at slow, typical and fast
   * - Timing
     - electrical
     - 53 pins over slew and 24 over capacitance at the slow corner
   * - Decks
     - lvs
     - pass, 26 of 26 items
   * - Decks
     - drc
     - fails on M1.b, NW.b1, the local metal densities and local Activ
       density; the bond pads' Pad.fR markers are noted and not counted

Report lines::

  fail setup/func/slow_1p08V_125C: -1.3099 ns (at least 0), u_core/u_sweep/head_row[7]$_DFFE_PP_/Q
       to u_core/u_sweep/u_active_list/entry_row[174]$_DFFE_PP_/D; 802 of 17798 endpoints miss
  fail hold/func/fast_1p32V_m40C: -0.036572 ns (at least 0), u_core/u_memory/u_port_h0.edge_address[5]$_DFFE_PP_/Q
       to u_core/u_memory/u_edge_h0_m3/u_macro/A_ADDR[5]; 4 of 17757 endpoints miss
  fail output_hold/func/fast_1p32V_m40C: -1.138 ns (at least 0), u_core/u_output_port.bus_data[8]$_DFFE_PN0P_/Q
       to ob_data[8]; 18 of 19 endpoints miss
  fail top_layer: 50 nets above Metal5: clk_core on TopMetal2 at 2395.000 2949.000 um, ...
  note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The setup miss is larger than the flow's own figure (−0.505 ns in run
final-1) because sign-off's slow corner takes 1.12 times the nominal
capacitance, where the flow's extraction took the nominal rules. The ECO and
final stages should extract at the same factors.

The DRC markers have two causes. All 3,208 M1.b markers and the 8 NW.b1
markers lie on the two vertical seams where the edge-buffer macros of a half
abut, at x = 1,140 and 3,651 µm: the kit's SRAM layouts are not clean side by
side, and the floorplan places ``u_edge_hN_m1`` at exactly one macro width from
``u_edge_hN_m0``. A gap of a few microns between them is the fix, and needs a
new floorplan. The 45 metal density windows (M1Fil.h to M5Fil.h) and 3 Activ
windows (AFil.g2) all lie in the band of rows between the macro rows, where the
logic is sparse and the kit's metal fill placed little; the global densities
pass.

.. list-table::
   :header-rows: 1

   * - DRC rule
     - Markers
     - Place
   * - M1.b, Metal1 space 0.18 µm
     - 3,208
     - macro seams, 1,604 each
   * - NW.b1, PWell between NWells 1.8 µm
     - 8
     - macro seams
   * - M1Fil.h to M5Fil.h, metal at least 25% in 800 µm windows
     - 12, 12, 10, 6, 5
     - band of rows, y 400 to 2,400 µm
   * - AFil.g2, Activ at least 25% in 800 µm windows
     - 3
     - band of rows
   * - Pad.fR (recommended exit length at the bond pads)
     - 1,081
     - bond pads, noted and not counted

The static IR drop is 0.98% on VDD and 0.96% on VSS, fed from the eight core
supply pads of each rail, against a limit of 3%. The own current density check
read the run's current files. Every matched segment of VDD and VSS is within its
limit, the worst at 0.52 and 0.65 of it on Metal1 cell pins, and each pad feeds
at most 21 mA against the 1,120 mA that its TopMetal2 connection carries. One
VSS segment between TopMetal1 and TopMetal2 near (346.5, 1527.1) matches no
via in the final DEF, so the check ends with one failure (excerpt in
``runs/signoff-1/current_density.txt``).

What failed or was not checked: every failing item above stands in
``signoff/pending``. The I/O supplies were not analysed for drop. The kit's
stricter antenna deck was not run on the GDS. The checks other than ``drc`` took 48 min.
