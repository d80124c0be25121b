supply-1: Metal1 current density on run release-1's layout
===========================================================

Run supply-1 is an analysis of run release-1's final layout and IR files, made
to find the cause of the one own check that release-1 missed. No flow stage
ran again. The check had reported (excerpt in ``runs/supply-1/every_join.txt``)::

  FAIL: VDD Metal1 cell pin at (733.855, 2014.405): 1.076 mA/um over the limit of 1 mA/um
  Metal1     wire         401781     0.8477       1 mA/um   (407.47, 2014.74)       0.8477

Cause
-----

The current files come from OpenROAD's drop solver, which the IR check runs.
The solver's network, written out with ``write_pg_spice`` and the IR run's
resistances, powers and feed boxes, holds 1,062,321 resistors for VDD. The
current file lists 547,917 of them, the grid's wires and vias. The other
514,404 join each instance's supply terminal, one node, to every grid node
under its pin, at 1 mΩ each. A standard cell's supply pin is the Metal1 rail
itself, so these joins put a near short in parallel with the rail across the
width of every cell. Along a row of wide cells the rail then conducts far
better than its metal, 0.307 Ω per µm, and it carries current between the
grid's vias that the metal alone would not.

Solved again with ngspice (``solve_supply --keep-joins``, below), the same
network repeats the current file to within 2 µA on every segment. In a scratch
profile of that solution, 352 µA enter the rail at y = 2014.74 µm through the
core ring's via stacks at x = 339 to 341 µm and flow east along the rail, under
``u_edge_h0_m0``'s capture rows, for over 1 mm. The 22 via stacks further east
along the rail carry 0.1 to 42 µA each. In the rail segments between joins the
current jumps between nearly nothing and 280 µA, and the rail's voltage is flat
across a 20 µm ``sg13g2_buf_16`` (0.03 mV) but falls by 0.69 mV across the 10
µm west of it, which hold three antenna cells with small pins. The
``sg13g2_sdfrbpq`` capture registers, 17 µm wide and packed against the macro
pins since run cts-5, put a long chain of wide cells on this rail. Run
signoff-4, before the registers moved, gave 0.69.

Fix
---

The current density check no longer reads the IR check's current files. The
target ``check-current-density`` now writes each supply net's network with
``scripts/supply_network.tcl`` (the IR run's layer resistances, instance powers
and feed boxes, read from its script), and ``scripts/solve_supply`` keeps one
join for each terminal whose pins lie on Metal1 alone, the one nearest to the
terminal, solves the network with ngspice and writes the grid currents in the
solver's format. Macro and pad terminals keep all their joins, since those
blocks join their pins inside. The check then judges these currents as before.
``solve_supply --keep-joins`` solves the network as written; on release-1 it
gives the IR check's failing figures again, so the change of joins alone
explains the difference.

The solve checks itself: every node balances within 0.2 nA, and the feed points
supply what the sinks draw (67.002 mA on VDD and 67.004 mA on VSS against
67.000 mA from the IR run's 80.4 mW). A new failing case,
``tests/cases/current_density_cell_sink.sh``, raises one cell's sink to 20 mA
and solves again; the check then fails on that cell's Metal1 rail at 29 times
the limit, and on the vias and straps above it.

.. list-table:: Worst ratio to the LEF limit on release-1's layout
   :header-rows: 1

   * - Net and segments
     - Every join (IR check's network)
     - One join per cell terminal
   * - VDD Metal1 cell pin
     - 1.076, 3 segments over
     - 0.444
   * - VDD Metal1 wire
     - 0.848
     - 0.256
   * - VDD Via1
     - 0.040
     - 0.035
   * - VDD TopVia1
     - 0.224
     - 0.228
   * - VSS Metal1 cell pin
     - 0.828
     - 0.281
   * - VSS Metal1 wire
     - 0.591
     - 0.219
   * - VSS TopVia1
     - 0.143
     - 0.145

With one join, the ring stacks feed the rail at y = 2014.74 µm with 75 µA, and
the inner stacks 1 to 30 µA each, about what the cells of their own span draw.
Outside Metal1, no layer or via changes by more than 0.02 of its limit (Metal2
wires fall from 0.025 to 0.008, the rest move by 0.005 or less). The full
tables are in ``runs/supply-1/one_join.txt``.

What this leaves open
---------------------

One join per terminal puts a cell's whole current at one point of the rail,
where the cell in fact draws it over its width. A scratch solve that spreads
each cell's current evenly over the rail nodes under its pin, with no joins,
gave 0.439 and 0.256 for the VDD Metal1 pins and wires and 0.240 and 0.218 for
VSS, at or below the one-join figures, so one join is the safer side. No solve
with the cells' internal contacts was made. The check still takes the IR run's
powers, which come from sign-off's power analysis of the workload; it has no
power of its own. The scratch solves and the rail profile above were made
outside the flow and are not repeated by any target. The flow's own run of the
new check is in run release-2.
