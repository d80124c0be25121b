# Band rotator build

include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export PROJECT_ROOT := $(CURDIR)
export BUILD_DIR := $(abspath build/rotator)
export FLOW_SDC := $(abspath $(SDC_FILE))
STAMPS = $(BUILD_DIR)/stamps
LOGS = $(BUILD_DIR)/logs
REPORTS = $(BUILD_DIR)/reports
STAGE = scripts/stage.sh
OPENROAD = openroad -threads $(NUM_CORES) -no_init -no_splash -exit
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  RESULTS_DIR=$(BUILD_DIR) LOG_DIR=$(LOGS) REPORTS_DIR=$(REPORTS) OBJECTS_DIR=$(BUILD_DIR)/objects

RTL = $(sort $(wildcard rtl/*.sv))
COMMON = flow/common.tcl flow/rc.tcl flow/config.mk $(FLOW_SDC)

.PHONY: all synth floorplan scan pdn place report picture check-floorplan check-floorplan-fails \
  signoff-early bench ci
all: report picture check-floorplan

# Synthesis
synth:
	@$(STAGE) $(STAMPS)/synth $(BUILD_DIR)/1_synth.odb $(LOGS)/1_synth.log "$(RTL) flow/config.mk $(FLOW_SDC)" \
	  sh -c 'rm -f $(BUILD_DIR)/1_*; $(ORFS) synth'
	@$(STAGE) $(STAMPS)/unit_cells $(REPORTS)/unit_cells.txt $(LOGS)/unit_cells.log \
	  "$(STAMPS)/synth scripts/unit_cells.tcl" \
	  sh -c '$(OPENROAD) scripts/unit_cells.tcl | grep -v "^\[INFO ODB" > $(REPORTS)/unit_cells.txt'

# Floorplan, pad ring and macros
floorplan: synth
	@$(STAGE) $(STAMPS)/floorplan $(BUILD_DIR)/2_floorplan.odb $(LOGS)/2_floorplan.log \
	  "$(STAMPS)/synth flow/floorplan.tcl $(COMMON)" $(OPENROAD) flow/floorplan.tcl

# Scan flop replacement, ahead of the grid
scan: floorplan
	@$(STAGE) $(STAMPS)/scan $(BUILD_DIR)/3_scan.odb $(LOGS)/3_scan.log \
	  "$(STAMPS)/floorplan flow/scan.tcl $(COMMON)" $(OPENROAD) flow/scan.tcl

# Power grid
pdn: scan
	@$(STAGE) $(STAMPS)/pdn $(BUILD_DIR)/4_pdn.odb $(LOGS)/4_pdn.log \
	  "$(STAMPS)/scan flow/pdn.tcl $(COMMON)" $(OPENROAD) flow/pdn.tcl

# Placement, with the spare cells
place: pdn
	@$(STAGE) $(STAMPS)/place $(BUILD_DIR)/5_place.odb $(LOGS)/5_place.log \
	  "$(STAMPS)/pdn flow/place.tcl flow/spares.tcl $(COMMON)" $(OPENROAD) flow/place.tcl
	@grep "^spares:" $(LOGS)/5_place.log

# Show the placement stage failing on a spare whose supply pin is left open
# The stage runs again in a folder of its own from the power grid's database.
SPARES_BROKEN = $(abspath build/spares_broken)
.PHONY: spares-fails spare-list
spares-fails: pdn
	@rm -rf $(SPARES_BROKEN) && mkdir -p $(SPARES_BROKEN)
	@ln -s $(BUILD_DIR)/4_pdn.odb $(SPARES_BROKEN)/4_pdn.odb
	@echo "spares-fails: placing again with tests/cases/spares_open_supply.tcl, log in $(SPARES_BROKEN)/run.log"
	@BUILD_DIR=$(SPARES_BROKEN) SPARES_CHANGES=$(CURDIR)/tests/cases/spares_open_supply.tcl \
	  $(OPENROAD) flow/place.tcl > $(SPARES_BROKEN)/run.log 2>&1; \
	grep -E "^spares:|supply pins on no net" $(SPARES_BROKEN)/run.log; \
	if [ -f $(SPARES_BROKEN)/5_place.odb ]; then \
	  echo "spares-fails: the stage passed a spare with an open supply pin"; exit 1; \
	elif ! grep -q "supply pins on no net (1): spare_" $(SPARES_BROKEN)/run.log; then \
	  echo "spares-fails: the stage failed, but not on the open supply pin"; exit 1; \
	else \
	  echo "spares-fails: the stage failed on the open supply pin as expected"; \
	fi

# Spare clusters of the placed design, or of another database
PLACE_STAGE = place
SPARE_DATABASE ?= $(BUILD_DIR)/5_place.odb
spare-list: $(PLACE_STAGE)
	@SPARE_DATABASE=$(abspath $(SPARE_DATABASE)) SPARE_LIST_FILE=$(REPORTS)/spare_clusters.txt \
	  $(OPENROAD) scripts/spare_list.tcl 2>&1 | grep -v "^\[INFO ODB"
	@grep "^#" $(REPORTS)/spare_clusters.txt

# Timing in the functional and BIST modes, and congestion
report: place
	@for mode in func bist; do \
	  MODE=$$mode $(STAGE) $(STAMPS)/report_$$mode $(REPORTS)/5_place_$$mode.rpt $(LOGS)/5_report_$$mode.log \
	    "$(STAMPS)/place flow/report.tcl constraints/$$mode.sdc constraints/flow.sdc" \
	    $(OPENROAD) flow/report.tcl || exit 1; \
	  head -5 $(REPORTS)/5_place_$$mode.rpt; \
	done

# Layout picture of the placed design
picture: place
	@$(STAGE) $(STAMPS)/picture $(BUILD_DIR)/5_place.png $(LOGS)/5_picture.log \
	  "$(STAMPS)/place scripts/picture.py" klayout -b -r scripts/picture.py

# Floorplan and scan targets on the placed design
check-floorplan: place
	@$(OPENROAD) scripts/check_floorplan.tcl | grep -v "^\[INFO ODB"

# Show the check failing on a faulty floorplan
check-floorplan-fails: place
	@if CHECK_CHANGES=$(CURDIR)/tests/cases/floorplan_flipped_macro.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl | grep -v "^\[INFO ODB"; then \
	  echo "check-floorplan-fails: the check passed a faulty floorplan"; exit 1; \
	else \
	  echo "check-floorplan-fails: the check failed as expected"; \
	fi

# Own checks of the netlist and layout
# Each check has a target that passes only when the check fails on a faulty
# input from tests/cases, with the failure that the fault should cause. The
# checks of a metal revision run with BUILD_DIR and SIGNOFF_NAME set to its
# folder and configuration, and FINAL_STAGE and STITCH_STAGE to the target
# that makes its final database.
FINAL_STAGE = final
STITCH_STAGE = stitch
SIGNOFF_NAME = rotator
FOUR_STATE_NETLIST = $(BUILD_DIR)/final.v
FOUR_STATE_SIM = scripts/four_state_sim --netlist $(FOUR_STATE_NETLIST)
SCAN_NETLIST = $(BUILD_DIR)/5_stitch.v
CHECK_SCAN = scripts/check_scan.py --chains $(REPORTS)/scan_chains.txt --order $(REPORTS)/scan_order.txt \
  --netlist $(SCAN_NETLIST)
.PHONY: four-state-sim four-state-sim-fails check-scan check-scan-fails check-floorplan-outline-fails \
  check-routing-layers check-routing-layers-fails

# Control outputs known after reset, in a four-state simulation of the netlist
four-state-sim: $(FINAL_STAGE)
	@$(FOUR_STATE_SIM) --work build/four_state_sim

four-state-sim-fails: $(FINAL_STAGE)
	@mkdir -p build/four_state_sim_broken
	@if $(FOUR_STATE_SIM) --work build/four_state_sim_broken --change tests/cases/four_state_undriven_valid.sed \
	    | tee build/four_state_sim_broken/run.log; then \
	  echo "four-state-sim-fails: the simulation passed a netlist with an undriven ob_valid flop"; exit 1; \
	elif ! grep -q "^FAIL: ob_valid" build/four_state_sim_broken/run.log; then \
	  echo "four-state-sim-fails: the simulation failed, but not on ob_valid"; exit 1; \
	else \
	  echo "four-state-sim-fails: the simulation failed on ob_valid as expected"; \
	fi

# Scan chain count, balance, ends, skew groups and coverage
check-scan: $(STITCH_STAGE)
	@$(CHECK_SCAN)

check-scan-fails: $(STITCH_STAGE)
	@mkdir -p build/check_scan_broken
	@for case in "scan_unbalanced:FAIL: lengths" "scan_ends_on_synchronizer:FAIL: chain 7 ends on" \
	    "scan_ends_on_capture:FAIL: chain 7 ends on u_core/u_memory/u_edge_h0_m0/read_data.* of skew group capture"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if $(CHECK_SCAN) --order-change tests/cases/$$name.sed | tee build/check_scan_broken/$$name.log; then \
	    echo "check-scan-fails: the check passed $$name"; exit 1; \
	  elif ! grep -q "^$$expected" build/check_scan_broken/$$name.log; then \
	    echo "check-scan-fails: the check failed on $$name, but without \"$$expected\""; exit 1; \
	  else \
	    echo "check-scan-fails: the check failed on $$name as expected"; \
	  fi; \
	done

# Current density of the supply grid and pad connections
# Each supply net is written out with the IR check's resistances, powers and
# feed points, and solved again with one join for each cell's supply terminal,
# since the IR solver's own joins short the Metal1 rails under wide cells (see
# scripts/solve_supply). Each net's network takes an openroad session of its own.
CURRENT_DIR = build/signoff/$(SIGNOFF_NAME)/ir
SUPPLY_DIR = $(BUILD_DIR)/supply
SUPPLY_NETS = VDD VSS
CURRENT_DENSITY_OPTIONS = --nets VDD,VSS --def $(BUILD_DIR)/final.def \
  --lef $(IHP_DIR)/lef/sg13g2_tech.lef $(IHP_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
.PHONY: supply-currents check-current-density check-current-density-fails

supply-currents: $(FINAL_STAGE)
	@mkdir -p $(SUPPLY_DIR) $(LOGS)
	@echo "supply-currents: writing the supply networks"
	@printf "NET=%s\n" $(SUPPLY_NETS) \
	  | IR_FOLDER=$(CURRENT_DIR) NETWORK_FOLDER=$(SUPPLY_DIR) FINAL_ODB=$(BUILD_DIR)/final.odb \
	    $(SESSIONS) scripts/supply_network.tcl $(LOGS)/supply_network "^supply network: .* written"
	@scripts/solve_supply $(SUPPLY_DIR) --nets $$(echo $(SUPPLY_NETS) | tr " " ,) --out $(SUPPLY_DIR)

check-current-density: supply-currents
	@scripts/check_current_density $(CURRENT_DIR) --currents $(SUPPLY_DIR) $(CURRENT_DENSITY_OPTIONS)

check-current-density-fails: supply-currents
	@tests/cases/current_density_overload.sh $(SUPPLY_DIR) build/check_current_density_broken
	@if scripts/check_current_density $(CURRENT_DIR) --currents build/check_current_density_broken \
	    $(CURRENT_DENSITY_OPTIONS) | tee build/check_current_density_broken/run.log; then \
	  echo "check-current-density-fails: the check passed an overloaded Metal5 wire"; exit 1; \
	elif ! grep -q "^FAIL: VSS Metal5 wire at" build/check_current_density_broken/run.log; then \
	  echo "check-current-density-fails: the check failed, but not on the Metal5 wire"; exit 1; \
	else \
	  echo "check-current-density-fails: the check failed on the Metal5 wire as expected"; \
	fi
	@tests/cases/current_density_cell_sink.sh $(SUPPLY_DIR) build/check_current_density_sink
	@if scripts/check_current_density $(CURRENT_DIR) --currents build/check_current_density_sink \
	    $(CURRENT_DENSITY_OPTIONS) | tee build/check_current_density_sink/run.log; then \
	  echo "check-current-density-fails: the check passed a cell that draws 20 mA"; exit 1; \
	elif ! grep -q "^FAIL: VSS Metal1 " build/check_current_density_sink/run.log; then \
	  echo "check-current-density-fails: the check failed, but not on a VSS Metal1 segment"; exit 1; \
	else \
	  echo "check-current-density-fails: the check failed on the Metal1 rail of a cell that draws 20 mA as expected"; \
	fi

# Signal wires on Metal1 to Metal5, and pins above them only on bond pads
# The specification's limits leave the signal layers to this check, since
# every signal port is a bond pad on TopMetal2.
check-routing-layers: $(FINAL_STAGE)
	@scripts/check_routing_layers --def $(BUILD_DIR)/final.def

check-routing-layers-fails: $(FINAL_STAGE)
	@mkdir -p build/check_routing_layers
	@if scripts/check_routing_layers --def $(BUILD_DIR)/final.def --change tests/cases/routing_layers_topmetal.sed \
	    --work build/check_routing_layers | tee build/check_routing_layers/run.log; then \
	  echo "check-routing-layers-fails: the check passed signal wires on TopMetal1"; exit 1; \
	elif ! grep -q "^FAIL: signal wires and vias above Metal5" build/check_routing_layers/run.log; then \
	  echo "check-routing-layers-fails: the check failed, but not on the wires"; exit 1; \
	else \
	  echo "check-routing-layers-fails: the check failed on the wires as expected"; \
	fi

# Final netlist read back by Yosys
# Sign-off and the own simulations read this netlist. A name that write_verilog
# leaves unescaped and that begins with a digit stopped all of them in run
# release-5, after the GDS, so the sign-off target reads it back first.
READ_NETLIST = scripts/read_netlist
.PHONY: check-netlist check-netlist-fails
check-netlist: $(FINAL_STAGE)
	@$(READ_NETLIST) $(BUILD_DIR)/final.v

check-netlist-fails: $(FINAL_STAGE)
	@mkdir -p build/check_netlist_broken
	@sed -f tests/cases/netlist_digit_name.sed $(BUILD_DIR)/final.v > build/check_netlist_broken/final.v
	@if $(READ_NETLIST) build/check_netlist_broken/final.v | tee build/check_netlist_broken/run.log; then \
	  echo "check-netlist-fails: the check passed a net named with a digit first"; exit 1; \
	elif ! grep -q "ERROR: syntax error" build/check_netlist_broken/run.log; then \
	  echo "check-netlist-fails: the check failed, but not on the name"; exit 1; \
	else \
	  echo "check-netlist-fails: the check failed on the net named with a digit first as expected"; \
	fi

# Show the floorplan check failing on a die taller than its derivation
check-floorplan-outline-fails: place
	@mkdir -p build/check_floorplan_outline
	@if CHECK_CHANGES=$(CURDIR)/tests/cases/floorplan_taller_die.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl | grep -v "^\[INFO ODB" | tee build/check_floorplan_outline/run.log; then \
	  echo "check-floorplan-outline-fails: the check passed a faulty outline"; exit 1; \
	elif ! grep -q "^FAIL: die height" build/check_floorplan_outline/run.log; then \
	  echo "check-floorplan-outline-fails: the check failed, but not on the die height"; exit 1; \
	else \
	  echo "check-floorplan-outline-fails: the check failed on the die height as expected"; \
	fi

# Sign-off configurations of the two grades
# Release 2.0 is one database signed off at 85 and at 100 MHz, and CI runs the
# bench and the early checks of both.
CONFIGURATIONS = rotator rotator_100mhz
EARLY_TARGETS = $(CONFIGURATIONS:%=signoff-early-%)
BENCH_TARGETS = $(CONFIGURATIONS:%=bench-%)
.PHONY: $(EARLY_TARGETS) $(BENCH_TARGETS)

# Constraints and taps on the placed design
signoff-early: $(EARLY_TARGETS)

$(EARLY_TARGETS): signoff-early-%: place
	signoff run signoff/$*.toml --early $(BUILD_DIR)/5_place.odb

# Testbench, mutants and coverage through the sign-off command
# Each configuration's bench runs at the core period of its design description.
bench: $(BENCH_TARGETS)

$(BENCH_TARGETS): bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage --out $(abspath build/signoff/bench_$*)

# The 100 MHz design description against the design description
# The two may differ only in the core clock's period and target, each of
# which must equal its grade's limit. The failing cases drop an RTL file from
# the grade's description and give it another period.
CHECK_DESIGN_GRADE = scripts/check_design_grade
.PHONY: check-design-grade check-design-grade-fails
check-design-grade:
	@$(CHECK_DESIGN_GRADE)

check-design-grade-fails:
	@mkdir -p build/check_design_grade_broken
	@for case in "design_grade_missing_file:differs from design.json at files$$" \
	    "design_grade_period:period_ns in .* is 10.526 ns, not the 10.0 ns"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  sed -f tests/cases/$$name.sed design_100mhz.json > build/check_design_grade_broken/$$name.json; \
	  if $(CHECK_DESIGN_GRADE) --grade build/check_design_grade_broken/$$name.json \
	      | tee build/check_design_grade_broken/$$name.log; then \
	    echo "check-design-grade-fails: the check passed $$name"; exit 1; \
	  elif ! grep -q "^FAIL: .*$$expected" build/check_design_grade_broken/$$name.log; then \
	    echo "check-design-grade-fails: the check failed on $$name, but without \"$$expected\""; exit 1; \
	  else \
	    echo "check-design-grade-fails: the check failed on $$name as expected"; \
	  fi; \
	done

ci: check-design-grade check-design-grade-fails timing-classes-fails bench unit-bench unit-bench-fails enable-duty enable-duty-fails \
  place spares-fails signoff-early check-floorplan check-floorplan-fails check-floorplan-outline-fails \
  check-scan check-scan-fails

# Clock trees, routing and their reports
# These stages run on eight threads, a count fixed so that runs repeat.
ROUTE_THREADS = 8
OPENROAD_ROUTE = openroad -threads $(ROUTE_THREADS) -no_init -no_splash -exit

.PHONY: cts grt route

# Clock trees and timing repair, with the shift mode's port registers
cts: stitch
	@$(STAGE) $(STAMPS)/cts $(BUILD_DIR)/6_cts.odb $(LOGS)/6_cts.log \
	  "$(STAMPS)/stitch flow/cts.tcl flow/clock_tree.tcl flow/skew_groups.tcl flow/shift_ports.tcl constraints/shift.sdc $(COMMON)" \
	  $(OPENROAD_ROUTE) flow/cts.tcl
	@grep "^shift port registers:" $(LOGS)/6_cts.log
	@$(MAKE) --no-print-directory stage-report STAGE_NAME=6_cts

# Clock tree alone, to judge a tree before the stage's repair
# The probe builds the clock tree stage's trees on the stitched database with
# the settings of flow/config.mk, which may be given on the command line, and
# reports the core registers' clock arrivals and the hold misses that the
# repair would face. It writes $(BUILD_DIR)/$(TREE_PROBE).odb, whose clock
# power at 85 MHz follows. Give each probe that runs beside another its own
# TREE_PROBE name.
TREE_PROBE = tree_probe

.PHONY: tree-probe
tree-probe: $(STITCH_STAGE)
	@env TREE_PROBE=$(TREE_PROBE) $(OPENROAD_ROUTE) scripts/tree_probe.tcl | tee $(LOGS)/$(TREE_PROBE).log | grep "^tree probe"
	@$(MAKE) --no-print-directory clock-power CLOCK_POWER_DATABASE=$(BUILD_DIR)/$(TREE_PROBE).odb \
	  CORE_PERIOD=11.764 CORE_SETUP_UNCERTAINTY=0.353 | grep -E "^(Root|Leaf|Gates|Clock tree|clock slew)"

# Clock tree power at the typical corner
# The estimate reads the clock tree stage's database with placement wires and
# takes every clock at its period, with data held still. Set
# CLOCK_POWER_DATABASE to read another database, CLOCK_POWER_DUTY for the
# enable duty of every clock gate (0.1 unless set) and CLOCK_POWER_ENABLES to
# a file of gate instances and their duties.
.PHONY: clock-power
clock-power:
	@$(OPENROAD) scripts/clock_power.tcl | grep -v "^\[INFO ODB"

# Global routing, where each change is judged before detailed routing
grt: cts
	@$(STAGE) $(STAMPS)/grt $(BUILD_DIR)/7_grt.odb $(LOGS)/7_grt.log \
	  "$(STAMPS)/cts flow/global_route.tcl $(COMMON)" $(OPENROAD_ROUTE) flow/global_route.tcl
	@$(MAKE) --no-print-directory stage-report STAGE_NAME=7_grt

# Detailed routing
route: grt
	@$(STAGE) $(STAMPS)/route $(BUILD_DIR)/8_route.odb $(LOGS)/8_route.log \
	  "$(STAMPS)/grt flow/route.tcl $(COMMON)" $(OPENROAD_ROUTE) flow/route.tcl

# Timing of a stage, one mode and corner a session
.PHONY: stage-report
stage-report:
	@for mode in func bist; do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner STAGE_NAME=$(STAGE_NAME) $(STAGE) \
	    $(STAMPS)/report_$(STAGE_NAME)_$${mode}_$$corner \
	    $(REPORTS)/$(STAGE_NAME)_$${mode}_$$corner.rpt $(LOGS)/$(STAGE_NAME)_report_$${mode}_$$corner.log \
	    "$(BUILD_DIR)/$(STAGE_NAME).odb flow/stage_report.tcl constraints/$$mode.sdc constraints/flow.sdc" \
	    $(OPENROAD_ROUTE) flow/stage_report.tcl || exit 1; \
	  head -12 $(REPORTS)/$(STAGE_NAME)_$${mode}_$$corner.rpt; \
	done; done

# Scan chains, stitched by placement
# Stitching and the scan shift simulation run on four threads.
SCAN_THREADS = 4
.PHONY: stitch scan-sim

stitch: place
	@$(STAGE) $(STAMPS)/stitch $(BUILD_DIR)/5_stitch.odb $(LOGS)/5_stitch.log \
	  "$(STAMPS)/place flow/stitch.tcl flow/skew_groups.tcl $(COMMON)" \
	  openroad -threads $(SCAN_THREADS) -no_init -no_splash -exit flow/stitch.tcl
	@cat $(REPORTS)/scan_chains.txt

# Shift through every chain of the final netlist, then show the check failing
# on a broken chain and on a clock gate that stays closed in shift
SCAN_SIM = scripts/scan_shift --netlist $(BUILD_DIR)/final.v --chains $(REPORTS)/scan_chains.txt \
  --order $(REPORTS)/scan_order.txt --threads $(SCAN_THREADS)
scan-sim: $(FINAL_STAGE)
	@$(SCAN_SIM) --work $(BUILD_DIR)/scan_shift
	@if $(SCAN_SIM) --work $(BUILD_DIR)/scan_shift_broken --break-chain 3; then \
	  echo "scan-sim: the simulation passed a broken chain"; exit 1; \
	else \
	  echo "scan-sim: the simulation failed on a broken chain as expected"; \
	fi
	@if $(SCAN_SIM) --work $(BUILD_DIR)/scan_shift_gate_closed --change tests/cases/scan_gate_closed.sed \
	    | tee $(BUILD_DIR)/scan_shift_gate_closed.log; then \
	  echo "scan-sim: the simulation passed a clock gate closed in shift"; exit 1; \
	elif ! grep -q "^FAIL: chain" $(BUILD_DIR)/scan_shift_gate_closed.log; then \
	  echo "scan-sim: the simulation failed, but on no chain"; exit 1; \
	else \
	  echo "scan-sim: the simulation failed on a clock gate closed in shift as expected"; \
	fi

# Timing repair on the routed database
# Each round repairs on the previous round's extracted wires and routes the
# cells that it changed. A third round judges the second round's own wires,
# which in run grade-5 left a macro input 0.004 ns short of hold at the fast
# corner on the final database. Every round routes again the nets whose
# antenna diodes the design repair set aside, even when it changed no cell.
# The clock edge stage then gives registers with slow clock edges on the
# extracted wires buffers beside them, and a fourth round repairs the timing
# that this moves.
.PHONY: eco final gds
eco: route
	@$(STAGE) $(STAMPS)/extract $(BUILD_DIR)/8_route_slow.spef $(LOGS)/8_extract.log \
	  "$(STAMPS)/route flow/extract.tcl scripts/scale_spef.py $(COMMON)" \
	  env EXTRACT_STAGE=8_route $(OPENROAD_ROUTE) flow/extract.tcl
	@$(STAGE) $(STAMPS)/eco $(BUILD_DIR)/9_eco.odb $(LOGS)/9_eco.log \
	  "$(STAMPS)/extract flow/eco.tcl $(COMMON)" \
	  env ECO_INPUT=8_route ECO_OUTPUT=9_eco $(OPENROAD_ROUTE) flow/eco.tcl
	@$(STAGE) $(STAMPS)/extract_eco $(BUILD_DIR)/9_eco_slow.spef $(LOGS)/9_extract.log \
	  "$(STAMPS)/eco flow/extract.tcl scripts/scale_spef.py $(COMMON)" \
	  env EXTRACT_STAGE=9_eco $(OPENROAD_ROUTE) flow/extract.tcl
	@$(STAGE) $(STAMPS)/eco_2 $(BUILD_DIR)/9_eco_2.odb $(LOGS)/9_eco_2.log \
	  "$(STAMPS)/extract_eco flow/eco.tcl $(COMMON)" \
	  env ECO_INPUT=9_eco ECO_OUTPUT=9_eco_2 $(OPENROAD_ROUTE) flow/eco.tcl
	@$(STAGE) $(STAMPS)/extract_eco_2 $(BUILD_DIR)/9_eco_2_slow.spef $(LOGS)/9_extract_2.log \
	  "$(STAMPS)/eco_2 flow/extract.tcl scripts/scale_spef.py $(COMMON)" \
	  env EXTRACT_STAGE=9_eco_2 $(OPENROAD_ROUTE) flow/extract.tcl
	@$(STAGE) $(STAMPS)/eco_3 $(BUILD_DIR)/9_eco_3.odb $(LOGS)/9_eco_3.log \
	  "$(STAMPS)/extract_eco_2 flow/eco.tcl $(COMMON)" \
	  env ECO_INPUT=9_eco_2 ECO_OUTPUT=9_eco_3 $(OPENROAD_ROUTE) flow/eco.tcl
	@$(STAGE) $(STAMPS)/extract_eco_3 $(BUILD_DIR)/9_eco_3_slow.spef $(LOGS)/9_extract_3.log \
	  "$(STAMPS)/eco_3 flow/extract.tcl scripts/scale_spef.py $(COMMON)" \
	  env EXTRACT_STAGE=9_eco_3 $(OPENROAD_ROUTE) flow/extract.tcl
	@$(STAGE) $(STAMPS)/clock_edges $(BUILD_DIR)/9_clock.odb $(LOGS)/9_clock.log \
	  "$(STAMPS)/extract_eco_3 flow/clock_edges.tcl $(COMMON)" \
	  env CLOCK_INPUT=9_eco_3 CLOCK_OUTPUT=9_clock $(OPENROAD_ROUTE) flow/clock_edges.tcl
	@grep -E "^(slow clock edge|registers with slow clock edges)" $(LOGS)/9_clock.log
	@$(STAGE) $(STAMPS)/extract_clock $(BUILD_DIR)/9_clock_slow.spef $(LOGS)/9_extract_clock.log \
	  "$(STAMPS)/clock_edges flow/extract.tcl scripts/scale_spef.py $(COMMON)" \
	  env EXTRACT_STAGE=9_clock $(OPENROAD_ROUTE) flow/extract.tcl
	@$(STAGE) $(STAMPS)/eco_4 $(BUILD_DIR)/9_eco_4.odb $(LOGS)/9_eco_4.log \
	  "$(STAMPS)/extract_clock flow/eco.tcl $(COMMON)" \
	  env ECO_INPUT=9_clock ECO_OUTPUT=9_eco_4 $(OPENROAD_ROUTE) flow/eco.tcl

# Final database, netlist and extracted wires, and their timing
final: eco
	@$(STAGE) $(STAMPS)/final $(BUILD_DIR)/final.odb $(LOGS)/final.log \
	  "$(STAMPS)/eco_4 flow/final.tcl scripts/scale_spef.py $(COMMON)" $(OPENROAD_ROUTE) flow/final.tcl
	@$(MAKE) --no-print-directory stage-report STAGE_NAME=final

# Layout with seal ring and fill
# The SRAM views name bit-cell frames that hold no shapes, as the platform's
# GDS_ALLOW_EMPTY also allows. The kit's seal ring script takes the die's
# height as its width. Its fill script runs without its Activ and GatPoly
# step, which does not end in reasonable time on a die of this size, and an
# own tiled fill takes those two layers. A second own fill adds metal between
# the routes of the rows, where the kit's pattern is too coarse.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
GDS_INPUTS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(foreach macro,$(EDGE_MACRO) $(LINK_MACRO) $(TABLE_MACRO),$(SRAM_DIR)/gds/$(macro).gds)
EMPTY_CELLS = RM_IHPSG13_.P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
gds: $(FINAL_STAGE)
	@$(STAGE) $(STAMPS)/gds_merge $(BUILD_DIR)/final_merged.gds $(LOGS)/gds_merge.log \
	  "$(STAMPS)/final" sh -c '\
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(BUILD_DIR)/objects/klayout.lyt --reference-dir $(BUILD_DIR) \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map && \
	  GDS_ALLOW_EMPTY="$(EMPTY_CELLS)" klayout -zz -rd design_name=rotator -rd in_def=$(BUILD_DIR)/final.def \
	    -rd in_files="$(GDS_INPUTS)" -rd seal_file="" -rd out_file=$(BUILD_DIR)/final_merged.gds \
	    -rd tech_file=$(BUILD_DIR)/objects/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py'
	@$(STAGE) $(STAMPS)/gds_seal $(BUILD_DIR)/final_sealed.gds $(LOGS)/gds_seal.log \
	  "$(STAMPS)/gds_merge" sh -c '\
	  set -- $$(awk "/^DIEAREA/ {print \$$7 / 1000, \$$8 / 1000}" $(BUILD_DIR)/final.def) && \
	  echo "seal ring around a die of $$1 by $$2 um" && \
	  $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$2 -rd height=$$1 \
	    -rd input=$(BUILD_DIR)/final_merged.gds -rd output=$(BUILD_DIR)/final_sealed.gds'
	@$(STAGE) $(STAMPS)/gds_front_end $(BUILD_DIR)/final_front_end.gds $(LOGS)/gds_front_end.log \
	  "$(STAMPS)/gds_seal scripts/fill_front_end.py" klayout -b -r scripts/fill_front_end.py \
	    -rd input=$(BUILD_DIR)/final_sealed.gds -rd output=$(BUILD_DIR)/final_front_end.gds
	@$(STAGE) $(STAMPS)/gds_fill $(BUILD_DIR)/final_filled.gds $(LOGS)/gds_fill.log \
	  "$(STAMPS)/gds_front_end" $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ \
	    -rd output_file=$(BUILD_DIR)/final_filled.gds $(BUILD_DIR)/final_front_end.gds
	@$(STAGE) $(STAMPS)/gds_metal_fill $(BUILD_DIR)/final_metal_fill.gds $(LOGS)/gds_metal_fill.log \
	  "$(STAMPS)/gds_fill scripts/fill_metal.py" klayout -b -r scripts/fill_metal.py \
	    -rd input=$(BUILD_DIR)/final_filled.gds -rd output=$(BUILD_DIR)/final_metal_fill.gds
	@$(STAGE) $(STAMPS)/gds $(BUILD_DIR)/final.gds $(LOGS)/gds.log \
	  "$(STAMPS)/gds_metal_fill scripts/flatten_extras.py" klayout -b -r scripts/flatten_extras.py \
	    -rd placed=$(BUILD_DIR)/final_merged.gds -rd filled=$(BUILD_DIR)/final_metal_fill.gds \
	    -rd output=$(BUILD_DIR)/final.gds

# Layout picture of the final GDS
.PHONY: layout-picture
layout-picture: gds
	@$(STAGE) $(STAMPS)/layout_picture $(BUILD_DIR)/final.png $(LOGS)/layout_picture.log \
	  "$(STAMPS)/gds scripts/layout_picture.py" klayout -b -r scripts/layout_picture.py \
	    -rd gds=$(BUILD_DIR)/final.gds -rd output=$(BUILD_DIR)/final.png

# Sign-off of the routed design in both grades, then every own check
# The sign-off command peaks at about 25 GB, so each run is alone, after the
# flow. The same database is signed off at 85 MHz (rotator) and at 100 MHz
# (rotator_100mhz), and the current density check reads each run's supply
# currents. Every check runs even when an earlier one fails, and the target
# fails when a verdict is not SIGNOFF PASS or any check fails.
SIGNOFF_NAMES = rotator rotator_100mhz
GRADE_CHECKS = check-current-density check-current-density-fails
OWN_CHECKS = check-netlist-fails check-floorplan check-floorplan-fails check-floorplan-outline-fails check-scan check-scan-fails \
  scan-sim four-state-sim four-state-sim-fails check-routing-layers check-routing-layers-fails \
  pad-list pad-list-fails scan-order scan-order-fails compare-gds-fails
.PHONY: signoff
signoff: layout-picture check-netlist
	@status=0; \
	for name in $(SIGNOFF_NAMES); do \
	  signoff run signoff/$$name.toml --record 2>&1 | tee build/signoff_$$name.log; \
	  if grep -q "^SIGNOFF PASS" build/signoff_$$name.log; then \
	    echo "signoff: $$name: SIGNOFF PASS"; \
	  else \
	    echo "signoff: FAIL: $$name: $$(grep -m1 '^SIGNOFF' build/signoff_$$name.log || echo 'no verdict')"; status=1; \
	  fi; \
	  for check in $(GRADE_CHECKS); do \
	    echo "signoff: running $$check for $$name"; \
	    if $(MAKE) --no-print-directory $$check SIGNOFF_NAME=$$name; then \
	      echo "signoff: $$check for $$name passed"; \
	    else \
	      echo "signoff: FAIL: $$check for $$name"; status=1; \
	    fi; \
	  done; \
	done; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: running $$check"; \
	  if $(MAKE) --no-print-directory $$check; then \
	    echo "signoff: $$check passed"; \
	  else \
	    echo "signoff: FAIL: $$check"; status=1; \
	  fi; \
	done; \
	exit $$status

# Metal revisions
# A metal revision edits the final database with a script of its own, which
# writes revision_edit.odb, revision_edit.def and revision_nets.txt (the
# changed nets) into REVISION_DIR. eco/route_revision.py then routes only
# those nets on Metal2 and Metal3, with every other wire held, and
# eco/revision_final.tcl writes the revision's final views. The Band rotator
# integration notes, section Metal revisions, give the whole procedure.
REVISION_DIR := $(abspath build/rotator_rev1)
.PHONY: revision-route compare-gds compare-gds-fails

revision-route:
	@$(STAGE) $(REVISION_DIR)/stamps/route $(REVISION_DIR)/revision_routed.odb $(REVISION_DIR)/logs/revision_route.log \
	  "$(REVISION_DIR)/revision_edit.odb $(REVISION_DIR)/revision_nets.txt eco/route_revision.py" \
	  env BUILD_DIR=$(REVISION_DIR) START_DEF=$(BUILD_DIR)/final.def \
	    openroad -python -threads $(ROUTE_THREADS) -no_init -no_splash -exit eco/route_revision.py
	@grep "^revision routing:" $(REVISION_DIR)/logs/revision_route.log | grep -v "statements spliced"
	@$(STAGE) $(REVISION_DIR)/stamps/final $(REVISION_DIR)/final.odb $(REVISION_DIR)/logs/final.log \
	  "$(REVISION_DIR)/stamps/route eco/revision_final.tcl scripts/scale_spef.py $(COMMON)" \
	  env BUILD_DIR=$(REVISION_DIR) $(OPENROAD_ROUTE) eco/revision_final.tcl
	@grep "^nets over the antenna rules" $(REVISION_DIR)/logs/final.log

# Compare a revision's GDS with its base's on every layer that the revision
# leaves alone, fill included
CHANGED_LAYERS = Metal1 Via1 Metal2 Via2 Metal3
REFERENCE_GDS = $(BUILD_DIR)/final.gds
CHANGED_GDS = $(REVISION_DIR)/final.gds
COMPARE_GDS = klayout -b -r scripts/compare_gds.py -rd reference=$(REFERENCE_GDS) -rd skip="$(CHANGED_LAYERS)"
compare-gds:
	@$(COMPARE_GDS) -rd changed=$(CHANGED_GDS)

# Show the comparison failing on one front-end fill tile moved and on one
# cell moved, each in a copy of the release's own GDS
compare-gds-fails: gds
	@mkdir -p build/compare_gds_broken
	@for case in "gds_moved_fill:FAIL: Activ.filler" "gds_moved_cell:FAIL: Activ.drawing"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  klayout -b -r tests/cases/$$name.py -rd input=$(REFERENCE_GDS) \
	    -rd output=build/compare_gds_broken/$$name.gds > build/compare_gds_broken/$$name.make.log 2>&1 \
	    || { cat build/compare_gds_broken/$$name.make.log; exit 1; }; \
	  if $(COMPARE_GDS) -rd changed=build/compare_gds_broken/$$name.gds | tee build/compare_gds_broken/$$name.log; then \
	    echo "compare-gds-fails: the comparison passed $$name"; exit 1; \
	  elif ! grep -q "^$$expected" build/compare_gds_broken/$$name.log; then \
	    echo "compare-gds-fails: the comparison failed on $$name, but without \"$$expected\""; exit 1; \
	  else \
	    echo "compare-gds-fails: the comparison failed on $$name as expected"; \
	  fi; \
	done; \
	rm -f build/compare_gds_broken/*.gds

# Power by cell group and flop unit, from sign-off's power item
# The clock tree cells are found by the names that the tree builder and
# flow/cts.tcl give them. Sign-off's clocks.log adds the repair buffers and
# multiplexers on clock nets, and the total must repeat sign-off's power_mw.
# SIGNOFF_DIR=... reads another sign-off run.
SIGNOFF_DIR = build/signoff/$(SIGNOFF_NAME)
POWER_DIR = $(SIGNOFF_DIR)/power
POWER_GROUPS = scripts/power_groups.py
.PHONY: power-groups power-groups-fails

power-groups:
	@$(POWER_GROUPS) $(POWER_DIR)/instances.tsv --clock-log $(POWER_DIR)/clocks.log \
	  --report $(SIGNOFF_DIR)/report.json

power-groups-fails:
	@mkdir -p build/power_groups_broken
	@if $(POWER_GROUPS) tests/cases/power_groups_unparsed.tsv | tee build/power_groups_broken/run.log; then \
	  echo "power-groups-fails: the script passed a table with a short line"; exit 1; \
	elif ! grep -q "^FAIL: tests/cases/power_groups_unparsed.tsv:5: unparsed line" build/power_groups_broken/run.log; then \
	  echo "power-groups-fails: the script failed, but not on line 5"; exit 1; \
	else \
	  echo "power-groups-fails: the script failed on the short line as expected"; \
	fi
	@if $(POWER_GROUPS) build/power_groups_broken/missing.tsv | tee build/power_groups_broken/missing.log; then \
	  echo "power-groups-fails: the script passed a missing table"; exit 1; \
	elif ! grep -q "^FAIL: cannot read build/power_groups_broken/missing.tsv" build/power_groups_broken/missing.log; then \
	  echo "power-groups-fails: the script failed, but not on the missing table"; exit 1; \
	else \
	  echo "power-groups-fails: the script failed on the missing table as expected"; \
	fi

# Enable duty on the workload
# The top-level bench is built with counters bound into every clock gate and
# the chip top, and run as sign-off's power item runs it, once at the core
# period of each grade. Each table gives, for each group of gates, the share
# of clock cycles in which their enable is true. The failing cases ask the
# bench for a test that it does not have, and give the table a log with a gate
# that belongs to no group.
ENABLE_DUTY = scripts/enable_duty --threads 4
.PHONY: enable-duty enable-duty-fails

enable-duty:
	@$(ENABLE_DUTY) --work build/enable_duty --design design.json --design design_100mhz.json

enable-duty-fails:
	@mkdir -p build/enable_duty_broken
	@if $(ENABLE_DUTY) --work build/enable_duty_broken --test no_such_test | tee build/enable_duty_broken/table.log; then \
	  echo "enable-duty-fails: the table was printed for a bench that failed"; exit 1; \
	elif ! grep -q "^FAIL: the bench did not pass" build/enable_duty_broken/table.log; then \
	  echo "enable-duty-fails: the run failed, but not on the bench"; exit 1; \
	else \
	  echo "enable-duty-fails: the run failed on the bench as expected"; \
	fi
	@if $(ENABLE_DUTY) --work build/enable_duty_broken --log tests/cases/enable_duty_stray_gate.log \
	    | tee build/enable_duty_broken/stray.log; then \
	  echo "enable-duty-fails: the table was printed with a gate in no group"; exit 1; \
	elif ! grep -q "^FAIL: gate .*u_record_builder.u_row_gate matches 0 groups" build/enable_duty_broken/stray.log; then \
	  echo "enable-duty-fails: the run failed, but not on the gate in no group"; exit 1; \
	else \
	  echo "enable-duty-fails: the run failed on the gate in no group as expected"; \
	fi

# Unit testbenches
# Each bench in tb/unit builds with Verilator on the kit's cell and SRAM
# models, with the clock gate checks bound in, and runs once, or once at the
# core period of each grade where it has a core clock. The failing
# cases build the register port bench on a register bank whose IRQ_ENABLE
# resets to the wrong value, on a clock gate whose test enable is tied low, on
# SPI slaves that lose a write whose spi_cs_n rises with edge 24 or write on an
# aborted frame, on register banks whose frame epoch toggles after a frame
# without edges or is judged before the slave's copy has crossed, on register
# banks that miss a frame ending in their reset or take no snapshot when they
# leave it, and on a core_quiet that moves with the core reset, the BIST
# bench on an edge buffer wrapper whose capture gate ignores BIST reads, the
# free list bench on a free list whose pushes write no link, the memory system
# bench on three mutants of sign-off's draw that its bench does not catch (26,
# 28 and 29), the sweep bench on two wrong registered compares, the load rate
# bench on an input port that writes every end of row as an entry of its own,
# and the bus ports bench on the port faults that its reset checks exist for.
UNIT_BENCH = tb/unit/run_benches --threads 4
.PHONY: unit-bench unit-bench-fails

unit-bench:
	@$(UNIT_BENCH) --work build/unit_bench

unit-bench-fails:
	@mkdir -p build/unit_bench_broken
	@if $(UNIT_BENCH) --work build/unit_bench_broken --change rtl/register_bank.sv \
	    tests/cases/unit_bench_irq_enable_reset.sed register_port | tee build/unit_bench_broken/run.log; then \
	  echo "unit-bench-fails: the benches passed a register bank with a wrong IRQ_ENABLE reset"; exit 1; \
	elif ! grep -q "^ERROR.*read of register 07: got 7, expected 3" build/unit_bench_broken/run.log; then \
	  echo "unit-bench-fails: the register port bench failed, but not on IRQ_ENABLE"; exit 1; \
	else \
	  echo "unit-bench-fails: the register port bench failed on IRQ_ENABLE as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_gate_scan --change rtl/clock_gate.sv \
	    tests/cases/unit_bench_gate_without_scan.sed register_port; then \
	  echo "unit-bench-fails: the benches passed clock gates that scan_en does not open"; exit 1; \
	elif ! (for run in register_port register_port_100mhz; do \
	    grep -q "^ERROR 4 of 4 clock gates were never opened by scan_en" build/unit_bench_gate_scan/$$run.run.log || exit 1; \
	  done); then \
	  echo "unit-bench-fails: the register port bench failed, but not on scan_en in both grades"; exit 1; \
	else \
	  echo "unit-bench-fails: the register port bench failed on gates that scan_en does not open as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_capture_gate --change rtl/edge_sram.sv \
	    tests/cases/unit_bench_capture_without_bist.sed memory_bist; then \
	  echo "unit-bench-fails: the benches passed a capture gate that ignores BIST reads"; exit 1; \
	elif ! grep -q "^ERROR .*u_capture_check: captured" build/unit_bench_capture_gate/memory_bist.run.log; then \
	  echo "unit-bench-fails: the BIST bench failed, but not on a capture register"; exit 1; \
	else \
	  echo "unit-bench-fails: the BIST bench failed on a capture register as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_free_list --change rtl/free_list.sv \
	    tests/cases/unit_bench_free_list_push_without_write.sed free_list; then \
	  echo "unit-bench-fails: the benches passed a free list whose pushes write no link"; exit 1; \
	elif ! grep -q -E "^ERROR band [0-9]+: free list holds [0-9]+ of 1024 blocks" build/unit_bench_free_list/free_list.run.log; then \
	  echo "unit-bench-fails: the free list bench failed, but not on a lost block"; exit 1; \
	else \
	  echo "unit-bench-fails: the free list bench failed on lost blocks as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_mutant_26 --change rtl/link_sram.sv \
	    tests/cases/unit_bench_mutant_26.sed memory_system; then \
	  echo "unit-bench-fails: the benches passed a link capture gate that BIST writes open (mutant 26)"; exit 1; \
	elif ! grep -q "^ERROR .*u_link_h0.u_capture_clock_check: capture clock edge .* without a read" \
	    build/unit_bench_mutant_26/memory_system.run.log; then \
	  echo "unit-bench-fails: the memory system bench failed, but not on the capture clock of half 0's links"; exit 1; \
	else \
	  echo "unit-bench-fails: the memory system bench failed on the capture clock of half 0's links as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_mutant_28 --change rtl/clock_gate.sv \
	    tests/cases/unit_bench_mutant_28.sed memory_system; then \
	  echo "unit-bench-fails: the benches passed an edge capture gate held open (mutant 28)"; exit 1; \
	elif ! grep -q "^ERROR .*u_edge_h1_m2.u_capture_clock_check: capture clock edge .* without a read" \
	    build/unit_bench_mutant_28/memory_system.run.log; then \
	  echo "unit-bench-fails: the memory system bench failed, but not on the capture clock of edge macro 2 of half 1"; exit 1; \
	else \
	  echo "unit-bench-fails: the memory system bench failed on the capture clock of edge macro 2 of half 1 as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_mutant_29 --change rtl/free_list.sv \
	    tests/cases/unit_bench_mutant_29.sed memory_system; then \
	  echo "unit-bench-fails: the benches passed a ready word that loads without a push (mutant 29)"; exit 1; \
	elif ! grep -q "^ERROR .*u_free_list.u_ready_check.*: ready word 14 holds block" \
	    build/unit_bench_mutant_29/memory_system.run.log; then \
	  echo "unit-bench-fails: the memory system bench failed, but not on ready word 14"; exit 1; \
	else \
	  echo "unit-bench-fails: the memory system bench failed on ready word 14 as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_written_key --change rtl/active_list.sv \
	    tests/cases/unit_bench_written_key_compare.sed sweep; then \
	  echo "unit-bench-fails: the benches passed an active list whose written keys are never below the next row"; exit 1; \
	elif ! grep -q "^ERROR .*u_sweep.u_compare_check: below " build/unit_bench_written_key/sweep.run.log; then \
	  echo "unit-bench-fails: the sweep bench failed, but not on the active list's registered compares"; exit 1; \
	else \
	  echo "unit-bench-fails: the sweep bench failed on the active list's registered compares as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_word_compare --change rtl/parity_fill.sv \
	    tests/cases/unit_bench_word_compare_current.sed sweep; then \
	  echo "unit-bench-fails: the benches passed a parity fill whose word entries compare with the current word"; exit 1; \
	elif ! grep -q "^ERROR .*u_parity_fill.u_word_check: in_word " build/unit_bench_word_compare/sweep.run.log; then \
	  echo "unit-bench-fails: the sweep bench failed, but not on the parity fill's registered word entries"; exit 1; \
	else \
	  echo "unit-bench-fails: the sweep bench failed on the parity fill's registered word entries as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_load_without_merge --change rtl/input_port.sv \
	    tests/cases/unit_bench_load_without_merge.sed load_rate; then \
	  echo "unit-bench-fails: the benches passed an input port that writes every end of row as an entry of its own"; exit 1; \
	elif ! grep -q -E "^ERROR load rate [0-9]+ records per 1000 core cycles, below 950" \
	    build/unit_bench_load_without_merge/load_rate.run.log; then \
	  echo "unit-bench-fails: the load rate bench failed, but not on the load rate"; exit 1; \
	else \
	  echo "unit-bench-fails: the load rate bench failed on the load rate as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_spi_handoff --change rtl/spi_slave.sv \
	    tests/cases/unit_bench_spi_handoff_frame_reset.sed register_port; then \
	  echo "unit-bench-fails: the benches passed an SPI slave whose write hand-off is cleared when spi_cs_n rises"; exit 1; \
	elif ! (for run in register_port register_port_100mhz; do \
	    grep -q "^ERROR .*with spi_cs_n rising 0\.0 ns after edge 24: landed" build/unit_bench_spi_handoff/$$run.run.log || exit 1; \
	  done); then \
	  echo "unit-bench-fails: the register port bench failed, but not on a write whose spi_cs_n rises with edge 24 in both grades"; exit 1; \
	else \
	  echo "unit-bench-fails: the register port bench failed on a write whose spi_cs_n rises with edge 24 as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_spi_aborted --change rtl/spi_slave.sv \
	    tests/cases/unit_bench_spi_aborted_frame.sed register_port; then \
	  echo "unit-bench-fails: the benches passed an SPI slave whose last data edge ignores frame_epoch"; exit 1; \
	elif ! (for run in register_port register_port_100mhz; do \
	    grep -q "^ERROR .*frame aborted after 23 edges with spi_cs_n rising 0\.0 ns after: landed 02 03fe 02" \
	      build/unit_bench_spi_aborted/$$run.run.log || exit 1; \
	  done); then \
	  echo "unit-bench-fails: the register port bench failed, but not on a frame aborted after 23 edges in both grades"; exit 1; \
	else \
	  echo "unit-bench-fails: the register port bench failed on a frame aborted after 23 edges as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_spi_empty_frame --change rtl/register_bank.sv \
	    tests/cases/unit_bench_spi_empty_frame.sed register_port; then \
	  echo "unit-bench-fails: the benches passed a frame epoch that toggles at the end of a frame without edges"; exit 1; \
	elif ! (for run in register_port register_port_100mhz; do \
	    grep -q "^ERROR .*write of 0914 to 03 with spi_cs_n rising 50\.0 ns after edge 24: landed none" \
	      build/unit_bench_spi_empty_frame/$$run.run.log || exit 1; \
	  done); then \
	  echo "unit-bench-fails: the register port bench failed, but not on a write after a frame without edges in both grades"; exit 1; \
	else \
	  echo "unit-bench-fails: the register port bench failed on a write after a frame without edges as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_spi_epoch_early --change rtl/register_bank.sv \
	    tests/cases/unit_bench_spi_epoch_judged_early.sed register_port; then \
	  echo "unit-bench-fails: the benches passed a frame epoch judged before the slave's copy has crossed"; exit 1; \
	elif ! (for run in register_port register_port_100mhz; do \
	    grep -q "^ERROR .*frame aborted after 1 edges with spi_cs_n rising 0\.0 ns after: landed 01" \
	      build/unit_bench_spi_epoch_early/$$run.run.log || exit 1; \
	  done); then \
	  echo "unit-bench-fails: the register port bench failed, but not on a frame aborted after its first edge in both grades"; exit 1; \
	else \
	  echo "unit-bench-fails: the register port bench failed on a frame aborted after its first edge as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_spi_select_reset --change rtl/register_bank.sv \
	    tests/cases/unit_bench_spi_select_reset_high.sed register_port; then \
	  echo "unit-bench-fails: the benches passed a register bank that misses a frame ending in its reset"; exit 1; \
	elif ! grep -q "^ERROR .*rst_n at phase [0-9]* of 20, frame after rst_n, spi_cs_n rising 0\.001 ns after the edge: next frames failed" \
	    build/unit_bench_spi_select_reset/register_port.run.log; then \
	  echo "unit-bench-fails: the register port bench failed, but not on a frame after a frame of one edge at once after rst_n"; exit 1; \
	else \
	  echo "unit-bench-fails: the register port bench failed on a frame after a frame of one edge at once after rst_n as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_spi_snapshot_reset --change rtl/register_bank.sv \
	    tests/cases/unit_bench_spi_snapshot_after_reset.sed register_port; then \
	  echo "unit-bench-fails: the benches passed a register bank that takes no snapshot when it leaves reset"; exit 1; \
	elif ! (for run in register_port register_port_100mhz; do \
	    grep -q "^ERROR .*read of register 05: got 0, expected 2" \
	      build/unit_bench_spi_snapshot_reset/$$run.run.log || exit 1; \
	  done); then \
	  echo "unit-bench-fails: the register port bench failed, but not on the snapshot of a frame at once after rst_n in both grades"; exit 1; \
	else \
	  echo "unit-bench-fails: the register port bench failed on the snapshot of a frame at once after rst_n as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_core_quiet --change rtl/clock_reset.sv \
	    tests/cases/unit_bench_core_quiet.sed register_port; then \
	  echo "unit-bench-fails: the benches passed a core_quiet that moves with the core logic reset"; exit 1; \
	elif ! (for run in register_port register_port_100mhz; do \
	    grep -q "^ERROR .*core_logic_reset_n fell without core_quiet rising one edge before" \
	      build/unit_bench_core_quiet/$$run.run.log || exit 1; \
	  done); then \
	  echo "unit-bench-fails: the register port bench failed, but not on core_quiet in both grades"; exit 1; \
	else \
	  echo "unit-bench-fails: the register port bench failed on core_quiet as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_bus_output_toggles_in_clear --change rtl/output_port.sv \
	    tests/cases/unit_bench_bus_output_toggles_in_clear.sed bus_ports; then \
	  echo "unit-bench-fails: the benches passed an output port that ignores ob_credit toggles during its reset"; exit 1; \
	elif ! (for run in bus_ports bus_ports_100mhz; do \
	    grep -q -E "^ERROR .* output port holds [0-9]+ beats of credit, expected [0-9]+" build/unit_bench_bus_output_toggles_in_clear/$$run.run.log || exit 1; \
	  done); then \
	  echo "unit-bench-fails: the bus ports bench failed, but not on the output credit count in both grades"; exit 1; \
	else \
	  echo "unit-bench-fails: the bus ports bench failed on the output credit count as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_bus_output_send_in_clear --change rtl/output_port.sv \
	    tests/cases/unit_bench_bus_output_send_in_clear.sed bus_ports; then \
	  echo "unit-bench-fails: the benches passed an output port that keeps sending during its reset"; exit 1; \
	elif ! (for run in bus_ports bus_ports_100mhz; do \
	    grep -q -E "^ERROR .* ob_valid sampled low [0-9.]+ ns after the core edge of output reset [0-9]+, bound" build/unit_bench_bus_output_send_in_clear/$$run.run.log || exit 1; \
	  done); then \
	  echo "unit-bench-fails: the bus ports bench failed, but not on the ob_valid bound after an output port reset in both grades"; exit 1; \
	else \
	  echo "unit-bench-fails: the bus ports bench failed on the ob_valid bound after an output port reset as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_bus_output_write_in_clear --change rtl/output_port.sv \
	    tests/cases/unit_bench_bus_output_write_in_clear.sed bus_ports; then \
	  echo "unit-bench-fails: the benches passed an output port that writes line words during its reset"; exit 1; \
	elif ! (for run in bus_ports bus_ports_100mhz; do \
	    grep -q -E "^ERROR .* beat [0-9a-f]+ sent, but the core wrote it while the output port was cleared" build/unit_bench_bus_output_write_in_clear/$$run.run.log || exit 1; \
	  done); then \
	  echo "unit-bench-fails: the bus ports bench failed, but not on a beat written during an output port reset in both grades"; exit 1; \
	else \
	  echo "unit-bench-fails: the bus ports bench failed on a beat written during an output port reset as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_bus_output_half_kept --change rtl/output_port.sv \
	    tests/cases/unit_bench_bus_output_half_kept.sed bus_ports; then \
	  echo "unit-bench-fails: the benches passed an output port that keeps the beat half over its reset"; exit 1; \
	elif ! (for run in bus_ports bus_ports_100mhz; do \
	    grep -q -E "^ERROR .* beat [0-9a-f]+ sent, but the core wrote beat [0-9a-f]+ next" build/unit_bench_bus_output_half_kept/$$run.run.log || exit 1; \
	  done); then \
	  echo "unit-bench-fails: the bus ports bench failed, but not on the first beat after an output port reset in both grades"; exit 1; \
	else \
	  echo "unit-bench-fails: the bus ports bench failed on the first beat after an output port reset as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_bus_input_clear_uncounted --change rtl/input_port.sv \
	    tests/cases/unit_bench_bus_input_clear_uncounted.sed bus_ports; then \
	  echo "unit-bench-fails: the benches passed an input port that drops words during its reset without their credit"; exit 1; \
	elif ! (for run in bus_ports bus_ports_100mhz; do \
	    grep -q -E "^ERROR input reset with 32 words waiting, [a-z0-9 ]+: sender holds [0-9]+ of 32 words of credit after draining" build/unit_bench_bus_input_clear_uncounted/$$run.run.log || exit 1; \
	  done); then \
	  echo "unit-bench-fails: the bus ports bench failed, but not on the credits of an input port reset with 32 words waiting in both grades"; exit 1; \
	else \
	  echo "unit-bench-fails: the bus ports bench failed on the credits of an input port reset with 32 words waiting as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_bus_input_core_kept --change rtl/input_port.sv \
	    tests/cases/unit_bench_bus_input_core_kept.sed bus_ports; then \
	  echo "unit-bench-fails: the benches passed an input port whose core side keeps its entries during the reset"; exit 1; \
	elif ! (for run in bus_ports bus_ports_100mhz; do \
	    grep -q -E "^ERROR .* input word boundary [0-9a-f]+ sent before input reset [0-9]+ read after it" build/unit_bench_bus_input_core_kept/$$run.run.log || exit 1; \
	  done); then \
	  echo "unit-bench-fails: the bus ports bench failed, but not on a word from before an input port reset in both grades"; exit 1; \
	else \
	  echo "unit-bench-fails: the bus ports bench failed on a word from before an input port reset as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_bus_input_held_kept --change rtl/input_port.sv \
	    tests/cases/unit_bench_bus_input_held_kept.sed bus_ports; then \
	  echo "unit-bench-fails: the benches passed an input port that keeps its held boundary over the reset"; exit 1; \
	elif ! (for run in bus_ports bus_ports_100mhz; do \
	    grep -q -E "^ERROR .* input word boundary [0-9a-f]+ sent during input reset [0-9]+ read after it" build/unit_bench_bus_input_held_kept/$$run.run.log || exit 1; \
	  done); then \
	  echo "unit-bench-fails: the bus ports bench failed, but not on a word sent during an input port reset in both grades"; exit 1; \
	else \
	  echo "unit-bench-fails: the bus ports bench failed on a word sent during an input port reset as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_bus_input_held_credit --change rtl/input_port.sv \
	    tests/cases/unit_bench_bus_input_held_credit.sed bus_ports; then \
	  echo "unit-bench-fails: the benches passed an input port that returns the credit of its held boundary"; exit 1; \
	elif ! (for run in bus_ports bus_ports_100mhz; do \
	    grep -q -E "^ERROR .* input credit returned early: sender holds [0-9]+ words of credit while [0-9]+ words wait" build/unit_bench_bus_input_held_credit/$$run.run.log || exit 1; \
	  done); then \
	  echo "unit-bench-fails: the bus ports bench failed, but not on the credit of the held boundary in both grades"; exit 1; \
	else \
	  echo "unit-bench-fails: the bus ports bench failed on the credit of the held boundary as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_bus_input_merge_column --change rtl/input_port.sv \
	    tests/cases/unit_bench_bus_input_merge_column.sed bus_ports; then \
	  echo "unit-bench-fails: the benches passed an input port that writes the wrong column with a held boundary"; exit 1; \
	elif ! (for run in bus_ports bus_ports_100mhz; do \
	    grep -q -E "^ERROR .* input entry carries boundary [0-9a-f]+, expected boundary [0-9a-f]+" build/unit_bench_bus_input_merge_column/$$run.run.log || exit 1; \
	  done); then \
	  echo "unit-bench-fails: the bus ports bench failed, but not on the column of a held boundary in both grades"; exit 1; \
	else \
	  echo "unit-bench-fails: the bus ports bench failed on the column of a held boundary as expected"; \
	fi
	@if $(UNIT_BENCH) --work build/unit_bench_bus_input_merge_flag --change rtl/input_port.sv \
	    tests/cases/unit_bench_bus_input_merge_flag.sed bus_ports; then \
	  echo "unit-bench-fails: the benches passed an input port that drops the end of row written with a held boundary"; exit 1; \
	elif ! (for run in bus_ports bus_ports_100mhz; do \
	    grep -q -E "^ERROR .* input entry carries boundary [0-9a-f]+, expected end of row" build/unit_bench_bus_input_merge_flag/$$run.run.log || exit 1; \
	  done); then \
	  echo "unit-bench-fails: the bus ports bench failed, but not on the end of row written with a held boundary in both grades"; exit 1; \
	else \
	  echo "unit-bench-fails: the bus ports bench failed on the end of row written with a held boundary as expected"; \
	fi

# Hand-off views, pad list, scan order and timing reports
# Every view is written from the final database, or copied from the final and
# GDS stages, into build/rotator/views. Each timing model and each timing
# report takes an openroad session of its own with one corner loaded, three
# sessions at a time on four threads each.
HANDOFF_THREADS = 4
HANDOFF_SESSIONS = 3
OPENROAD_HANDOFF = openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit
VIEWS = $(BUILD_DIR)/views
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func bist shift
.PHONY: views pad-list pad-list-fails scan-order scan-order-fails timing-reports

# Run one script in many sessions, three at a time
SESSIONS = HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_SESSIONS=$(HANDOFF_SESSIONS) scripts/run_sessions

views: gds
	@mkdir -p $(VIEWS) $(LOGS)
	@echo "views: copying the GDS and the SPEF of sign-off's corners"
	@cp $(BUILD_DIR)/final.gds $(VIEWS)/rotator.gds
	@cp $(BUILD_DIR)/final_slow.spef $(VIEWS)/rotator_slow.spef
	@cp $(BUILD_DIR)/final.spef $(VIEWS)/rotator_typ.spef
	@cp $(BUILD_DIR)/final_fast.spef $(VIEWS)/rotator_fast.spef
	@cmp $(BUILD_DIR)/final.gds $(VIEWS)/rotator.gds
	@echo "views: abstract and netlists"
	@$(OPENROAD_HANDOFF) scripts/view_layout.tcl > $(LOGS)/views_layout.log 2>&1 \
	  || { tail -5 $(LOGS)/views_layout.log; exit 1; }
	@grep -E "^(abstract|netlists):" $(LOGS)/views_layout.log
	@echo "views: constraints of each mode"
	@for mode in $(HANDOFF_MODES); do echo MODE=$$mode; done \
	  | $(SESSIONS) scripts/view_constraints.tcl $(LOGS)/views_constraints "^constraints:"
	@echo "views: timing models in the functional mode"
	@for corner in $(HANDOFF_CORNERS); do echo CORNER=$$corner; done \
	  | $(SESSIONS) scripts/view_timing_model.tcl $(LOGS)/views_model "^timing model:"
	@echo "views: reading every view back"
	@(printf "VIEW=%s\n" abstract netlist power; printf "VIEW=constraints MODE=%s\n" $(HANDOFF_MODES)) \
	  | $(SESSIONS) scripts/read_views.tcl $(LOGS)/views_read "^read back"
	@echo "views: reading the timing models with Yosys and the abstract and GDS with KLayout"
	@$(PYTHON_EXE) scripts/read_views_outside.py $(VIEWS)
	@ls -l $(VIEWS)

# Read-back by Yosys and KLayout, shown failing on a timing model that names
# another cell
.PHONY: views-outside-fails
views-outside-fails:
	@tests/cases/views_renamed_cell.sh $(VIEWS) build/views_renamed_cell
	@if $(PYTHON_EXE) scripts/read_views_outside.py build/views_renamed_cell | tee build/views_renamed_cell/run.log; then \
	  echo "views-outside-fails: the read-back passed a timing model of another cell"; exit 1; \
	elif ! grep -q "^FAIL: yosys found no cell rotator in .*rotator_slow.lib" build/views_renamed_cell/run.log; then \
	  echo "views-outside-fails: the read-back failed, but not on the renamed cell"; exit 1; \
	else \
	  echo "views-outside-fails: the read-back failed on the renamed cell as expected"; \
	fi

# Pad list and bond plan, checked against the specification's pad order
PAD_LIST = $(OPENROAD_HANDOFF) scripts/pad_list.tcl
pad-list: $(FINAL_STAGE)
	@PAD_LIST_DIR=$(VIEWS) $(PAD_LIST) 2>&1 | grep -v "^\[INFO ODB"
	@cat $(VIEWS)/pad_list.txt

pad-list-fails: $(FINAL_STAGE)
	@mkdir -p build/pad_list_broken
	@if PAD_LIST_DIR=$(abspath build/pad_list_broken) PAD_LIST_CHANGES=$(CURDIR)/tests/cases/pad_list_swapped_south.tcl \
	    $(PAD_LIST) 2>&1 | grep -v "^\[INFO ODB" | tee build/pad_list_broken/run.log; then \
	  echo "pad-list-fails: the check passed a south row with two pads swapped"; exit 1; \
	elif ! grep -q "^FAIL: south place 46 holds ob_eoc" build/pad_list_broken/run.log; then \
	  echo "pad-list-fails: the check failed, but not on the swapped pads"; exit 1; \
	else \
	  echo "pad-list-fails: the check failed on the swapped pads as expected"; \
	fi

# Scan chain order for the tester, traced in the final database and checked
# against the stitching stage's record
SCAN_ORDER = SCAN_DATABASE=$(BUILD_DIR)/final.odb $(OPENROAD_HANDOFF) scripts/scan_order.tcl
scan-order: $(FINAL_STAGE)
	@mkdir -p $(VIEWS)
	@SCAN_ORDER_FILE=$(VIEWS)/rotator_scan_order.txt $(SCAN_ORDER) 2>&1 | grep -v "^\[INFO ODB"
	@grep "^#" $(VIEWS)/rotator_scan_order.txt

scan-order-fails: $(FINAL_STAGE)
	@mkdir -p build/scan_order_broken
	@sed -f tests/cases/scan_ends_on_synchronizer.sed $(REPORTS)/scan_order.txt > build/scan_order_broken/scan_order.txt
	@if SCAN_ORDER_RECORD=$(abspath build/scan_order_broken/scan_order.txt) \
	    SCAN_ORDER_FILE=$(abspath build/scan_order_broken/rotator_scan_order.txt) \
	    $(SCAN_ORDER) 2>&1 | grep -v "^\[INFO ODB" | tee build/scan_order_broken/run.log; then \
	  echo "scan-order-fails: the check passed a record with a flop moved"; exit 1; \
	elif ! grep -q "chain 7 differs in order" build/scan_order_broken/run.log; then \
	  echo "scan-order-fails: the check failed, but not on chain 7's order"; exit 1; \
	else \
	  echo "scan-order-fails: the check failed on chain 7's order as expected"; \
	fi

# Setup and hold of every mode and corner on sign-off's parasitics
timing-reports: $(FINAL_STAGE)
	@mkdir -p $(BUILD_DIR)/timing $(LOGS)
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  echo MODE=$$mode CORNER=$$corner; done; done \
	  | $(SESSIONS) scripts/timing_report.tcl $(LOGS)/timing "^timing report:"
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  grep -E "^(Final|setup worst|hold  worst|output bus:)" $(BUILD_DIR)/timing/$${mode}_$$corner.rpt; \
	done; done

# Failing endpoints by path class
# Each mode and corner of a stage's database is timed in a session of its own
# with the core clock at CLASS_PERIOD and its setup uncertainty at 3% of it,
# and every failing endpoint is classed by its launch and capture registers.
# The table goes to the log, and the TSV files and worst paths to
# $(BUILD_DIR)/classes.
CLASS_STAGE = final
CLASS_PERIOD = 10.0
CLASS_DIR = $(BUILD_DIR)/classes/$(CLASS_STAGE)_$(CLASS_PERIOD)
.PHONY: timing-classes timing-classes-fails
timing-classes:
	@mkdir -p $(CLASS_DIR) $(LOGS)
	@uncertainty=$$(python3 -c "print(round(0.03 * $(CLASS_PERIOD), 3))"); \
	for mode in func bist shift; do for corner in slow fast; do \
	  echo MODE=$$mode CORNER=$$corner; \
	done; done | env STAGE_NAME=$(CLASS_STAGE) CLASS_DIR=$(CLASS_DIR) CORE_PERIOD=$(CLASS_PERIOD) \
	  CORE_SETUP_UNCERTAINTY=$$uncertainty $(SESSIONS) scripts/timing_classes.tcl \
	  $(LOGS)/classes_$(CLASS_STAGE)_$(CLASS_PERIOD) "^timing classes: .* failing endpoint checks"
	@python3 scripts/timing_classes.py $(foreach mode,func bist shift,$(foreach corner,slow fast,\
	  $(CLASS_DIR)/$(CLASS_STAGE)_$(mode)_$(corner).tsv))

# Show the class table failing on a line that it cannot read
timing-classes-fails:
	@mkdir -p build/timing_classes_broken
	@if python3 scripts/timing_classes.py tests/cases/timing_classes_short_line.tsv \
	    | tee build/timing_classes_broken/run.log; then \
	  echo "timing-classes-fails: the table was printed from a short line"; exit 1; \
	elif ! grep -q "^FAIL: tests/cases/timing_classes_short_line.tsv:3: unparsed line" build/timing_classes_broken/run.log; then \
	  echo "timing-classes-fails: the table failed, but not on line 3"; exit 1; \
	else \
	  echo "timing-classes-fails: the table failed on the short line as expected"; \
	fi
