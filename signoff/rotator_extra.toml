# Band rotator sign-off with the kit's extra DRC rules

include = "signoff/rotator.common.toml"
name = "rotator"
design = "design.json"

# The flow's build folder; -D build=... judges another
[vars]
build = "build/rotator"

[files]
synth = "$build/1_2_yosys.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Decks
# Run with --only drc and an --out of its own, alone on the machine: the two
# flat decks of the extra rules ran for over two hours on this die.
[decks]
extra_rules = true
