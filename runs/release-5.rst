release-5: release 1.1 with the scan chain starts fixed
=======================================================

Run release-5 is ``make signoff`` in a fresh clone of commit d6141ce with an
empty build folder, on eight threads for the stages after placement. It ran
without a stop from 18:37 to 21:18, 1 hour 58 minutes to the GDS and
42 minutes of sign-off, then every own check. The commit differs from run
release-4's in the stitching stage alone, which now keeps capture registers
off the scan chain starts as well as their ends.

The tool's verdict (excerpt in ``runs/release-5/summary.txt``)::

  SIGNOFF FAIL rotator (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, goals; not applicable: frozen, rebuilt, levels, faults, record

The clocks class passes, so the fix of run release-4's port register holds,
and drc, lvs, routing, slack, corners, electrical, clocks, mutants, coverage
and bench pass. Every class that reads the final netlist stopped on it.

Cause
-----

Each failing class ends on the same line::

  error run: yosys exited with 1: .../layout/final.v:70908: ERROR: syntax error, unexpected TOK_CONSTVAL

The ECO stage's first round put a delay cell at a hold endpoint whose net lies
at the top of the hierarchy, and it named the cell and its net after the
stage, ``9_eco_hold_38`` and ``9_eco_hold_net_38``. ``write_verilog`` escapes
a name with a hierarchy separator, but it leaves a top-level name as it is, so
the netlist holds ``wire 9_eco_hold_net_3819278;``, which no Verilog reader
accepts. In run release-4 every such cell lay inside a module, so its name
was escaped. The goals class then failed because the power item measured no
figure. Of the own checks, the scan shift and four-state simulations failed
on the netlist, and the current density check on the missing drop results.

The ECO stage now names its delay cells ``hold_delay_9_eco_N`` and their nets
``hold_delay_net_9_eco_N`` (commit 78ba33c). With the two names changed so in
this run's final database, ``write_verilog`` gives a netlist that Yosys reads.
``make check-netlist`` reads the final netlist back with Yosys, and ``make
signoff`` runs it before sign-off, so such a netlist now stops the run at
once rather than after 42 minutes of sign-off. On this run's netlist it
fails at line 70908, and on run release-4's it passes with 70,768 kit cell
instances. ``make check-netlist-fails`` shows it failing on a wire renamed to
begin with a digit. The ECO and final stages were then run again on this run's
build folder at commit a248e1a: they gave the same final stage report figures,
and ``make check-netlist`` read the new netlist (70,788 kit cell instances,
196 names of the new form, none beginning with a digit). Sign-off was not run
on it.

A hand-off ``make views`` was started by mistake in the same build folder at
20:34, while the run's own GDS stage was ending, and it began a second GDS
stage. It was stopped within about a minute, before it wrote anything. The
run's ``final.gds`` (written at 20:35:00) matches, record by record outside
the date fields, a GDS written again afterwards from the same inputs into
another folder.

Figures
-------

.. list-table:: Release 1.1 runs (sign-off figures, final stage reports for setup and the output bus)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - release-4
     - release-5
   * - Setup, slow corner, register and macro inputs (final stage report)
     - 0.542 ns
     - 0.745 ns
   * - Hold, every corner
     - 0.049 ns
     - 0.033 ns
   * - Output bus setup and hold, slow corner
     - 0.978 and 0.084 ns
     - 1.000 and 0.081 ns
   * - Output bus setup and hold, fast corner
     - 0.476 and 1.509 ns
     - 0.493 and 1.504 ns
   * - Cell area
     - 1.1151 mm²
     - 1.1157 mm²
   * - Power on the workload
     - 45.28 mW
     - not measured
   * - Port registers in shift mode, slow corner
     - 1 of 52 over 1.2 ns
     - none over

The first ECO round needed five rounds of antenna repair to reach no
violation (8, 2, 1, 2 and 1 nets before each), against one in run release-4,
and took 26 minutes against 10.

What was not run
----------------

Power, drop, the gate-level simulations, equivalence, the RTL proof, the
structure and crossing checks were not judged on this layout. The hand-off
views and timing reports were not written from it, and the kit's extra DRC
rules were not run on its GDS. Release 1.1 is not signed off and not tagged.
