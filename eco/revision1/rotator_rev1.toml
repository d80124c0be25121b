# Band rotator sign-off, release 1.2

include = "signoff/rotator.common.toml"
name = "rotator_rev1"

# The patched register bank, model and testbench, and the netlist that
# synthesis makes of them
design = "build/rotator_rev1/design.json"

[vars]
build = "build/rotator_rev1"

[files]
synth = "$build/1_2_yosys.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Decks
[decks]
extra_rules = false

# Power on the workload, as for release 1.1
[[goal]]
figure = "power_mw"
max = 48

# Metal-only change on release 1.1's final database
# The change routes on Metal1 to Metal3 and their vias alone. Every other
# routing and cut layer is compared with release 1.1, and the changed layers
# are listed in the Band rotator integration notes, section Metal revisions.
[frozen]
start = "build/rotator/final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Cont", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets that the change routes: five new nets, six nets that gain a load, the
# read data bit that a new cell drives, three tie nets that lose loads, and
# one net whose wire covers a spare's output pin, as the Band rotator
# integration notes list them
[[goal]]
figure = "nets_rerouted"
max = 16
