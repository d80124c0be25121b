# Band rotator

The band rotator is a stand-alone chip that turns a rasterized band of up to 1,024 rows by 16,384 columns through 90 degrees. It takes each row's run boundaries on a 16-bit input bus, sorts them by column in a double-buffered edge memory, and sends one line of pixels for every column on a 16-bit output bus. It is built in IHP SG13G2 with 80 pads, 12 SRAM macros and about 48,000 cells, with the core at 85 MHz. Release 2.0, a speed grade of the same die with the core at 100 MHz, is in work.

![Final layout](runs/layout.png)

The picture shows the final GDS of run mend-3 (Metal3 to TopMetal2 and the
seal ring, without fill): the eight edge-buffer macros in the
four corners, the bucket tables and block links in the middle column, and the
logic between them.

## Status

The design in this tree repairs four faults that release 1.2 shows at its
pins. Run mend-3 laid it out anew from an empty build folder, and sign-off
with `signoff/rotator.toml` at 85 MHz gave the following on its final
database (record runs/mend-3.rst):

```
SIGNOFF PASS rotator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
```

The input and output port resets now act on clock edges in every clock domain.
Each reaches its bus domain through a two-flop synchronizer, the port empties
its FIFO by reading it, and the credit count at each end of a link stays equal
through any number of resets. The core reset is requested by a flop, and the
core's outputs to the ports and the register bank are held from one edge
before the core logic is cleared. Sign-off's crossing check, whose entry for
the soft resets now names the synchronizers, fails on release 1.2's netlist
and passes on this one. A port reset now needs 600 ns, which two SPI frames
always give.

The SPI slave samples `spi_cs_n` on each edge of `spi_sclk`, as it samples
`spi_mosi`, so a write frame whose `spi_cs_n` rises together with edge 24 is a
hold check of `spi_cs_n` in sign-off's timing, and lands whole. The slave
restarts its count on a frame epoch that the core toggles after `spi_cs_n`
rises, and only once the slave has taken the epoch before, so a frame in which
`spi_sclk` does not rise writes nothing and the next frame works, however many
such frames come in a row. The design of run mend-1 lost the frame after an odd
number of them. The core's synchronizer of `spi_cs_n` is not reset, so the
core also sees the end of a frame that starts at once after `rst_n` rises and
ends before the core has left reset. In the design of run mend-2, a frame of
one edge at once after `rst_n` made the next frame's command one bit late at
some phases of `rst_n`, so that a write could land in another register.

An end of row that follows a boundary now shares the boundary's entry in the
input FIFO, so the load takes one core cycle for both. A band of 1,024 rows by
192 columns with 64 records in every column loads at 999 records per 1,000 core
cycles in the load rate unit bench, against 924 with release 1.2's input port.

This design is not a release and has no tag. `v1.2` remains the signed-off
release, and it has the four faults.

The output bus meets its window only with a board source on `ob_clk_src` whose
high time is 5.0 ± 0.2 ns (a duty cycle of 48 to 52%) and whose edges take 0.9
to 1.1 ns, conditions that the requirements do not give. The chip forwards
`ob_clk_src` inverted, so the receiving edge of `ob_clk` follows the source's
falling edge and moves with its high time. With such a source, run mend-2
gives 0.731 ns of setup and 0.098 ns of hold at the slow corner. A source of
45 to 55% takes another 0.3 ns from setup or hold, which leaves hold at the
slow corner at about −0.20 ns, a miss. The target is therefore open until the
customer accepts the condition (Band rotator design review, finding O3).

The flow builds the database with the constraints of the 100 MHz speed grade
of release 2.0, whose derivation the Band rotator specification gives in
section Speed grade. Run mend-2's final database meets 10.0 ns in the flow's
own timing, with +0.462 ns of setup at the slow corner and +0.052 ns of hold
at the fast corner. `signoff/rotator_100mhz.toml` was not run on it. On run
mend-1's database it gave SIGNOFF FAIL with 25 classes passed, among them
slack, clocks and power (49.41 mW against 53.9 mW). At 100 MHz the locked testbench's test `bist` fails on this RTL, in
the bench and in the gate-level runs, as `signoff/pending` describes, so
coverage and mutants cannot run there either, and the run had no `--record`.
Release 2.0 is not built.

Release 1.2 is commit bc2792e, tagged `v1.2`, signed off in run release-7.
It is release 1.1 with metal revision 1, which adds the read-only `REVISION`
register at 0x0C by a change of the metal layers alone. `make signoff` from a
clean checkout with an empty build folder, without a stop, built release 1.1's
database, signed it off with `signoff/rotator.toml`, then built the revision
on that database and signed it off with `signoff/rotator_rev1.toml`, and every
own check of both and its failing case passed (record runs/release-7.rst):

```
SIGNOFF PASS rotator: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
SIGNOFF PASS rotator_rev1: 30 passed; not applicable: rebuilt, levels, faults, record
```

The revision's configuration holds it to release 1.1's limits, adds no,
removes no, moves no and resizes no cell, routes at most 16 nets and leaves
every layer but Metal1 to Metal3 and Via1 and Via2 as release 1.1 has it.
Sign-off's `lock` class was not applicable in the first half, because the
fresh checkout had no copy of the locked files beside it when the run
started. With the copy in place, the class passed within the revision's
sign-off and, run on its own at the same commit, on release 1.1's
configuration. The
Band rotator integration notes, section Metal revisions, describe the change,
the five masks that it changes and how a later revision raises `REVISION`
again. Run rev1-1 had built and signed off the same revision on run
release-6's database (runs/rev1-1.rst), and run release-7 wrote the same
final database of the revision byte for byte. The revision's change scripts, patches and configuration edit release
1.1's database by instance and net name, so they run only at commit bc2792e
(tag `v1.2`). The tree keeps them in `eco/revision1/`, outside the build and
CI, and uses their general parts, the held-wire routing, the GDS comparison
and the spare list.

Release 1.1 is commit 9991d70, tagged `v1.1`, signed off in run release-6:
`make signoff` from a clean checkout with an empty build folder, without a
stop, gave SIGNOFF PASS, and every own check and its failing case passed
after it.

```
SIGNOFF PASS rotator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
```

Release 1.1 keeps release 1.0's function, outline, pads and targets, and cuts
the power on the workload from 94.0 mW to 45.3 mW, against the goal of 55 mW.
It has 184 integrated clock gates in the RTL, a clock tree of drive-4 buffers
without balancing loads, 137 clusters of spare cells, the north supply pads
joined to the core ring, and the ECO's design repair with the antenna diodes
set aside. The Band rotator specification, section Power, derives the saving.
The record is runs/release-6.rst. Release 1.0 is commit 4acdaff, tagged
`v1.0` and signed off in runs release-1 and release-2.

Three earlier release runs of release 1.1 failed sign-off, and each cause was
fixed in the flow before run release-6.

| Run | Commit | Verdict | Cause | Fix |
|---|---|---|---|---|
| release-3 | f8ca203, continued at c6b2aef | SIGNOFF FAIL on drc, clocks and goals | pad strap jumpers against the grid, a capture register at a scan chain end, one row of die height too many | commits 0998954, 0f335c3 and ec28a67, all passed in release-4 |
| release-4 | f2a3c40 | SIGNOFF FAIL on clocks alone, 28 classes passed | a capture register at the start of scan chain 6, 1.305 ns from the shift mode's mean clock arrival against 1.2 ns | commit d6141ce, passed in release-5 and release-7 |
| release-5 | d6141ce | SIGNOFF FAIL on every class that reads the final netlist | a top-level ECO net named `9_eco_hold_net_38`, which `write_verilog` leaves unescaped | commit 78ba33c, with `make check-netlist` before sign-off, passed in release-6 |

Sign-off's DRC with the kit's extra rules passes on the release 1.1 GDS (run
drc-extra-2), as it does on release 1.0's (run drc-extra-1), with no marker
outside the kit's cells.

The hand-off views, the pad list, the scan chain order and the timing of every
mode and corner come from the release database with `make views`, `make
pad-list`, `make scan-order` and `make timing-reports`. The Band rotator
integration notes list them with the run that made each, release-6 for all.
In tag `v1.2`, `make revision-views` writes those of metal revision 1 from its own final
database into `build/rotator_rev1/views/`, and in runs rev1-1 and release-7
every one was read back.

The die outline, from the south pad row and 53% starting utilization, is
4,790.40 by 3,054.24 µm (14,631,031 µm²), with a core of 4,080.00 by 2,343.60 µm.

## Targets and results

Figures come from run mend-2, whose `make signoff` judged its final database
with `signoff/rotator.toml` at 85 MHz, and from the unit benches for the load
rate. Run mend-2 laid out the design before its `spi_cs_n` synchronizer was
taken out of reset. Run mend-3 laid out the design in this tree, and its
sign-off figures are in `runs/signoff.csv` and its record. They were not
copied into this table. Release 1.2's figures are
in the tables after this one, and in run release-7.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at the slow corner, 5% OCV, every mode, register and macro paths | slack at least 0 | 1.868 ns | mend-2 |
| Hold at register and macro inputs, slow, typical and fast corners | slack at least 0 | 0.052 ns, at the fast corner | mend-2 |
| Output bus against `ob_clk` at 10 pF | output delay 5.0 ns, hold 1.0 ns | Met only with a board source of 48 to 52% duty and 0.9 to 1.1 ns edges, which the requirements do not give. Setup 0.731 ns and hold 0.098 ns slow, 0.531 and 0.975 ns typical, 0.410 and 1.510 ns fast. With a source of 45 to 55%, about −0.20 ns of hold at the slow corner. Open | mend-2 |
| Slew, capacitance and fanout | Liberty and SDC limits | pass | mend-2 |
| Clock slew | 150 ps | 94.6 ps at the typical corner, pass at every corner | mend-2 |
| Port registers against their domain's mean clock arrival | 0.5 ns for the buses, 1.5 ns for SPI, 1.2 ns in shift | at most 0.300, 0.028 and 0.531 ns | mend-2 |
| Record throughput, dense band | `records_per_kcycle` at least 950 | 953 in the testbench's band of 64 rows; 999 in the load rate bench's band of 1,024 rows | mend-2, `make unit-bench` |
| Output bus use, sparse band | `out_busy_pct` at least 95 | 100 | mend-2 |
| Memory BIST of all 12 macros | `bist_cycles` at most 30,000 | 20,495 | mend-2 |
| Bench runs, mutants, coverage | all pass; 26 of 30 and 14 of 20 mutants; 90% of lines and branches | all pass; 27 of 30 and 18 of 20 mutants caught; 99.9% of lines, 97.5% of branches | mend-2 |
| Gate-level simulation, equivalence, crossings, structure | pass | pass | mend-2 |
| Synthesized size | at most 96,000 cells, 1.5 times the specification's 64,000 | sign-off counts 47,092 without buffers and ties, 51,620 with them | mend-2 |
| Starting utilization | 53% | 53.1% | mend-1 |
| Power on the workload, typical corner | at most 48 mW | 46.68 mW, with 1.131 mm² of cells | mend-2 |
| Scan | 8 chains, lengths within 5% | 1,010 to 1,012 flops, 0.2% apart; shift simulation passes on the final netlist | mend-2 |
| Routing on Metal1 to Metal5 | no router or antenna violation | 0 and 0 | mend-2 |
| DRC with density rules, seal ring and fill | clean, no waiver | clean with the kit's main and density rules; the extra rules were not run on this GDS | mend-2 |
| LVS | clean | pass, 26 of 26 items | mend-2 |
| Supply connection of every cell | every supply pin on its net | pass | mend-2 |
| Static IR drop | 3% of the supply on each rail | 0.27% on VDD, 0.29% on VSS | mend-2 |
| DC current density, grid and pad connections | technology LEF limits | pass on both rails | mend-2 |
| Die outline and pad order | release 1.0's | 4,790.40 by 3,054.24 µm, pad list checked against the specification's pad order | mend-2 |

### Release 1.1 and 1.2

Both columns come from run release-7, in which sign-off gave release 1.1 the
figures of run release-6 and the revision those of run rev1-1. Sign-off's
`frozen` class compared the revision with release 1.1's final database, and
`make compare-gds` compared the two GDS files. The read path of bit 0 was
timed in run rev1-1 (`runs/rev1-1/read_path.tcl`) on the same two databases.

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| `REVISION` at 0x0C | reads 0, as an unused address | reads 1 |
| Cells added, removed, moved or resized | | 0, 0, 0 and 0 |
| Spare cells in use | none of 441 | 5 (three NAND2, a NOR2 and a multiplexer) |
| Nets routed | | 16, every one on Metal1 to Metal3 in both releases |
| Layers changed | | Metal1, Via1, Metal2, Via2 and Metal3, with their fill; 50 other GDS layers equal, fill included |
| Wire length, sign-off | 5.5529 m | 5.5547 m |
| Power on the workload | 45.31 mW | 45.31 mW |
| Setup, slow corner, registers and macros | 0.745 ns | 0.745 ns |
| Hold, fast corner | 0.033 ns | 0.034 ns, at the same endpoint |
| SPI read of bit 0 into the shift register, setup slow and hold fast | 44.661 and 0.549 ns | 43.944 and 0.499 ns |
| Sign-off | SIGNOFF PASS, 28 passed, `lock` run on its own | SIGNOFF PASS, 30 passed, `lock` and `frozen` included |

### Release 1.0 and 1.1

| Figure | Release 1.0 (release-1 and release-2) | Release 1.1 (release-6) |
|---|---|---|
| Power on the workload | 94.04 mW | 45.31 mW |
| Clock tree cells and their power | 1,762 `sg13g2_buf_16` and 251 others, 33.92 mW | 2,499 `sg13g2_buf_4`, 16 `sg13g2_buf_16` and 4 in the output bus delay chain, 5.54 mW |
| Clock gates | none | 184 `sg13g2_slgcp_1`, 0.26 mW |
| Flip-flops and their power | 7,897, 26.32 mW | 7,942 with 30 spare flops, 5.45 mW |
| Macros, output pads, logic and other cells on clock nets | 33.80 mW | 34.06 mW |
| Cell area | 1.113 mm² | 1.116 mm² |
| Cells counted by sign-off's size check | 51,015 | 52,967 |
| Spare cells | none | 441 in 137 clusters, with 274 tie cells |
| Setup, slow corner | 0.246 ns | 0.745 ns |
| Hold, fast corner | 0.055 ns | 0.033 ns |
| Output bus setup and hold, slow corner | 0.816 and 0.098 ns | 1.000 and 0.081 ns |
| Static IR drop, VDD and VSS | 0.98% and 0.94% | 0.25% and 0.29% |

### Size by unit

The Band rotator specification, section Size, derives the planned size of each unit from its
registers and structures. The synthesized counts come from run route-4, the
synthesis of the frozen RTL at commit 0f1ccf7 with `ACTIVE_DEPTH` 48. Both leave
out hold buffers, the clock tree and the 4,542 buffers that synthesis adds and
the floorplan removes.

The spare cells for changes in the metal layers alone are counted apart from
the function's cells, and no count in this README includes them. Run spares-1
placed 441 spare gates and flops, about 1% of the logic, with 274 tie cells in
137 clusters, as the Band rotator integration notes describe in section Spare
cells.

| Unit | Instances | Estimate | Synthesized |
|---|---|---|---|
| Active list and sweep control | `u_active_list`, `u_sweep` | 8,850 | 10,461 |
| Parity fill with its snapshot | `u_parity_fill` | 5,000 | 6,136 |
| Merge pass, chain readers and free list | `u_merge_pass`, `u_bucket_reader`, `u_column_reader`, `u_free_list` | 14,950 | 14,656 |
| Half ports with capture registers and bank multiplexers | `u_memory` and its macro wrappers | 5,450 | 5,130 |
| Input and output ports with their FIFOs | `u_input_port.u_fifo`, `u_output_port.u_fifo` | 5,200 | 5,476 |
| Bucket pass | `u_bucket_pass` | 2,250 | 2,302 |
| Memory BIST | `u_memory_bist` | 650 | 764 |
| Register port | `u_register_bank` | 700 | 680 |
| Record builder | `u_record_builder` | 300 | 284 |
| Bus port control, SPI slave, clocks and resets | `u_core`, the core top | 550 | 531 |
| Total | | about 44,000 | 46,420 |

The active list, the parity fill and the BIST come out 18 to 23% above their
estimates, because synthesis maps their compares, decoders and counters into
more cells than the planning factors give. The other units are within 6% of
their estimates.

The RTL with the clock gates of release 1.1 synthesizes to 48,247 cells, with
the 4,670 synthesis buffers counted apart (run synth-2), whose record compares
it with run route-4 unit by unit.

## Build and test

You need the installed tools: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator 5.046, Icarus Verilog, KLayout, ngspice 45 with its KLU solver, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command. The outputs go under `build/`.

| Command | Does |
|---|---|
| `make bench` | Runs the testbench, the mutants and coverage through sign-off's lock, design, bench, mutants and coverage checks, in `signoff/rotator.toml` at 85 MHz and in `signoff/rotator_100mhz.toml` at 100 MHz, each into its own folder under `build/signoff/` (`make bench-rotator` and `make bench-rotator_100mhz` run one) |
| `make synth` | Synthesizes the chip with OpenROAD-flow-scripts |
| `make place` | Floorplan, pad ring, macros, power grid, scan flops, placement and the spare cells |
| `make spare-list` | Writes the spare clusters of the placed design, with their places and cells, into `build/rotator/reports/spare_clusters.txt` |
| `make stitch` | Stitches the scan chains after placement |
| `make cts`, `make grt`, `make route` | Clock trees, global routing, and detailed routing |
| `make tree-probe` | Builds the clock trees alone on the stitched database with the settings of `flow/config.mk`, which may be given on the command line, and prints the core registers' clock arrivals, the hold misses before repair and the clock tree power at 85 MHz (`TREE_PROBE=name` names the database of one of several probes) |
| `make timing-classes` | Times a stage's database (`CLASS_STAGE`, default `final`) with the core clock at `CLASS_PERIOD` (default 10.0 ns) in every mode and corner, classes every failing endpoint by its launch and capture units, and writes the worst path of each class |
| `make clock-power` | Estimates the power of the clock trees and register clock pins at the typical corner from the clock tree stage's database, in about 15 seconds |
| `make eco` | Extracts the routed wires at sign-off's corners, repairs timing on them and routes only the changed nets, then does so twice more, each time on the previous round's extracted wires, gives registers whose clock edges are slow on the extracted wires a buffer beside them, and repairs once more |
| `make final` | Writes the final database, netlist, DEF and SPEF, and times each mode and corner |
| `make gds` | Streams the GDS and adds the seal ring, the kit's fill and the own Activ, GatPoly and metal fill |
| `make layout-picture` | Draws the final GDS into `build/rotator/final.png` |
| `make views` | Writes the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) into `build/rotator/views/` and reads each back |
| `make pad-list` | Writes the pad list with bond pad centres and checks every edge against the specification's pad order |
| `make scan-order` | Traces every scan chain in the final database and writes the chain order file for the tester |
| `make timing-reports` | Times every mode at the slow, typical and fast corners on sign-off's parasitics, into `build/rotator/timing/` |
| `make signoff-early` | Runs sign-off's early checks on the placed design in both configurations |
| `signoff run signoff/rotator_extra.toml --only drc --out DIR` | Runs sign-off's DRC with the kit's extra rules, from a configuration with the same limits; about 2 hours on eight cores, so run it alone (runs drc-extra-1 and drc-extra-2) |
| `make signoff` | Builds the GDS, runs `signoff run signoff/rotator.toml --record` and `signoff run signoff/rotator_100mhz.toml --record` one after the other, each followed by the current density check of its own sign-off results, and then every own check below with its failing case; fails unless both verdicts are SIGNOFF PASS and every check passes |
| `make revision-route` | Routes the nets of a metal revision that a change script has written into `REVISION_DIR`, with every other wire held, and writes the revision's final database (the Band rotator integration notes, section Metal revisions) |
| `make compare-gds` | Compares a metal revision's GDS (`CHANGED_GDS`) with its base's (`REFERENCE_GDS`) on every layer but those it changes (`CHANGED_LAYERS`), fill included |
| `make unit-bench` | Builds and runs the seven unit testbenches in `tb/unit/`, the bus ports and register port benches once at the core period of each grade |
| `make power-groups` | Sums sign-off's instance powers by cell group, clock tree role, flop unit and register group (`SIGNOFF_DIR=...` reads another sign-off run) |
| `make enable-duty` | Runs the testbench's workload with counters bound into every clock gate, once at the core period of each grade, and prints, for each group of gates, the share of cycles in which their enable is true; `make enable-duty-fails` shows it failing on a test that the bench does not have and on a gate that belongs to no group |
| `make ci` | What CI runs: the check of the 100 MHz design description, the bench, mutants and coverage of both configurations, the unit benches, the enable duty tables, placement and stitching, the spare stage's failing case, early sign-off of both configurations, and the floorplan and scan checks, each check with its failing cases |

Every stage keeps its database in `build/rotator/` and runs again only when the
contents of its inputs change. The stages after placement run on eight threads,
a count fixed so that runs repeat. From a clean folder, `make gds` takes about
two and a quarter hours, most of it in the detailed route, the four ECO rounds
with the clock edge stage, and the two fills, and `make signoff` with
`SIGNOFF_NAMES=rotator` another 53 minutes of sign-off and own checks (run
mend-1). With both configurations it runs sign-off twice.

### Own checks

Each check has a target that passes only when the check fails on a faulty input
from `tests/cases/`.

| Check | Target | Shown failing by |
|---|---|---|
| The 100 MHz design description equal to `design.json` but for the core clock's period and target, and each description's core period equal to its grade's limit | `make check-design-grade` | `make check-design-grade-fails` (an RTL file dropped, a period of 10.526 ns) |
| Floorplan, pads, macros, keep-outs, layers and starting utilization | `make check-floorplan` | `make check-floorplan-fails` (a flipped macro and swapped pads) |
| Die outline derived from the south row and 53% utilization | `make check-floorplan` | `make check-floorplan-outline-fails` (a die one row taller) |
| Every supply pin of every instance on a net once the spare cells are placed | `make place` | `make spares-fails` (a spare inverter taken off `VDD`) |
| Scan chains: count, ports, balance within 5%, ends, no flop of a skew group at either end of a chain, every flop on one chain | `make check-scan` | `make check-scan-fails` (an unbalanced chain, a chain ending on a synchronizer, a chain ending on a capture register) |
| Scan shift through every chain of the final netlist | `make scan-sim` | the same target, on a broken chain and on a clock gate tied closed in shift |
| No control output unknown after reset, four-state Icarus simulation of the final netlist | `make four-state-sim` | `make four-state-sim-fails` (an undriven `ob_valid` flop) |
| Unit testbenches in `tb/unit/`, with a check bound into each that every clock gate passes an edge exactly when its enable or `scan_en` was high, that every capture register is clocked exactly in the cycle after a read at its macro's pins, and that gated registers equal copies written without gates | `make unit-bench` | `make unit-bench-fails` (a register bank whose `IRQ_ENABLE` resets to 0x0007, a gate cell whose test enable is tied low, an edge buffer capture gate that ignores BIST reads, a free list whose stack pushes write no link, sign-off's surviving mutants 27, 28 and 30 of run mend-2's draw, two wrong registered compares of the sweep, an input port that writes every end of row as an entry of its own, ten faults of the port resets and of the held boundary word, two SPI slaves that lose or invent a write, two register banks whose frame epoch toggles after a frame without edges (the draw's survivor 108) or is judged before the slave's copy has crossed, two register banks that miss a frame ending while they are held in reset or take no snapshot when they leave reset, and a `core_quiet` that moves with the core reset) |
| Signal wires on Metal1 to Metal5 only, and pins above Metal5 only on bond pads; the specification's limits leave the signal layers to this check, since every signal port is a bond pad on TopMetal2 | `make check-routing-layers` | `make check-routing-layers-fails` (signal wires moved to TopMetal1) |
| DC current density of the supply grid, vias, pins and pad feed points against the technology LEF, on each supply network written with the IR check's settings and solved again with one join per cell supply terminal | `make check-current-density` | `make check-current-density-fails` (one Metal5 segment at 1 A, one cell drawing 20 mA) |
| Final netlist read back by Yosys before sign-off, since a name that begins with a digit stops every netlist reader | `make check-netlist` | `make check-netlist-fails` (a wire renamed to begin with a digit) |
| Hand-off views read outside OpenROAD: the timing models by Yosys, the abstract and GDS by KLayout, with ports and outline compared | `make views` | `make views-outside-fails` (a slow timing model whose cell is renamed) |
| Pad ring order on every edge against the specification's pad order | `make pad-list` | `make pad-list-fails` (two south pads swapped) |
| Scan chains traced in the final database against the stitching stage's record | `make scan-order` | `make scan-order-fails` (a flop of chain 7 moved in the record) |
| Power by group from sign-off's instance table, every line parsed and the total equal to sign-off's `power_mw` | `make power-groups` | `make power-groups-fails` (a short line, a missing table) |
| A metal revision's GDS equal to its base's on every layer that the revision leaves alone, fill included | `make compare-gds` | `make compare-gds-fails` (one front-end fill tile moved, one cell moved, each in a copy of the release's own GDS) |
| Failing endpoints classed by path, every line of each session's table parsed and each class's worst path found | `make timing-classes` | `make timing-classes-fails` (a table with a short line) |

The README's test command is `make ci`.

The benches in `tb/unit/` test single units. `make unit-bench` builds each
with Verilator on the kit's cell and SRAM models, runs it once and fails when
any bench fails. The bus ports and register port benches have a core clock,
so each runs twice, at the core period that `design.json` and
`design_100mhz.json` give. All nine runs pass, and the target takes about three
and a half minutes from a clean folder with four build threads, so CI runs it.
The load rate bench loads a band of 1,024 rows by 192 columns, whose every
column holds 64 records, through the input port, the record builder and the
bucket pass at 85 MHz, and fails below 950 records per 1,000 core cycles. It
measures 999, and 924 when every end of row takes an entry of its own.
Sign-off does not run them. The free list bench checks, at the end of every band, that
all 1,024 blocks of the sorted half are back in the free list, each once, with
sort starts, loads and core resets in the cycles around the end.

The `signoff` command is a tool this project needs. It is installed on the build machine, is not part of this repository, and judges what the flow builds.

Release 2.0 is one database signed off at two core clocks. `signoff/rotator.toml` judges it at 85 MHz against the locked `signoff/rotator.limits.toml`, and `signoff/rotator_100mhz.toml` judges it at 100 MHz against the locked `signoff/rotator_100mhz.limits.toml`, with `design_100mhz.json`, the design description whose core clock runs at 10.0 ns. Both include `signoff/rotator.common.toml` for the corners, macros, crossings and scan, which names no limits and no modes, because the first clock entry that matches a mode binds. Each configuration gives its `func` and `bist` modes the core period and setup uncertainty of its grade as the variables `CORE_PERIOD` and `CORE_SETUP_UNCERTAINTY`, which the constraints read, and the flow builds the database with the 100 MHz values from `flow/config.mk`.

The design counts as signed off only when a full `signoff run signoff/rotator.toml` on the routed design, and for release 2.0 also `signoff run signoff/rotator_100mhz.toml` on the same database, ends with SIGNOFF PASS. Release 1.2's metal revision and its configuration run at commit bc2792e, and their copies are in `eco/revision1/`. Any other verdict, and every item in `signoff/pending`, is an open miss.

## Documents

The documents are in `doc/`, in reStructuredText:

| Document | Contents |
|---|---|
| Band rotator specification | The plan: data flow, memories, throughput, clocks, resets, test, floorplan, power grid and timing budgets |
| Band rotator interface | Ports, band and line formats, credits, SPI frames, registers, overflow, resets and test mode, complete enough to verify from |
| Band rotator design review | The faults found in the plan, their fixes, and the runs that cover them |
| Band rotator integration notes | Pad list, bond plan, supplies, hand-off views, timing of every mode and corner, BIST procedure, scan, spare cells and metal revisions |

The records of the flow runs are in `runs/`.
