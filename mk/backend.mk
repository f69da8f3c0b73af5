# Clock tree, routing, fill, final views, ECO and the checks that sign-off does not make

export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

.PHONY: cts groute trunk route final gds eco backend check-utilization check-trunk check-clock check-scan check-reset check-cells \
    backend-checks backend-cases

# Clock gates split by placement, then the clock tree
INPUTS_gates := flow/clock_gates.py $(COMMON)
$(BUILD)/8_gates.odb: $(BUILD)/placed.odb $(STAMPS)/gates.sum
	$(STAGE_BEGIN)
	$(OPENROAD_PYTHON) flow/clock_gates.py > $(LOGS)/11_gates.log 2>&1 || { tail -20 $(LOGS)/11_gates.log; exit 1; }
	$(STAGE_END)

INPUTS_cts := flow/clock_tree.tcl flow/clock_network.tcl flow/figures.tcl flow/repair.tcl $(TCL_COMMON) $(SDC)
$(BUILD)/9_cts.odb: $(BUILD)/8_gates.odb $(GRADE) $(STAMPS)/cts.sum
	$(STAGE_BEGIN)
	$(OPENROAD_RUN) -log $(LOGS)/12_cts.log flow/clock_tree.tcl > /dev/null
	$(STAGE_END)
cts: $(BUILD)/9_cts.odb

# Global routing, in two sessions: route, repair and antennas, then hold repair on the final guides
INPUTS_groute := flow/global_route.tcl flow/groute_hold.tcl flow/extraction.tcl flow/clock_network.tcl flow/figures.tcl flow/paths.tcl flow/repair.tcl $(TCL_COMMON) $(SDC)
$(BUILD)/10_groute.odb: $(BUILD)/9_cts.odb $(GRADE) $(STAMPS)/groute.sum
	$(STAGE_BEGIN)
	rm -f $@ $(BUILD)/10_groute_antennas.odb
	$(OPENROAD_RUN) -log $(LOGS)/13_groute.log flow/global_route.tcl > /dev/null
	$(OPENROAD_RUN) -log $(LOGS)/13_groute_hold.log flow/groute_hold.tcl > /dev/null
	$(STAGE_END)
groute: $(BUILD)/10_groute.odb

# Fill, then detailed routing from a global route without overflow and with setup close to met
INPUTS_fill := flow/fill.tcl $(TCL_COMMON)
$(BUILD)/11_fill.odb: $(BUILD)/10_groute.odb $(STAMPS)/fill.sum
	$(STAGE_BEGIN)
	$(OPENROAD_RUN) -log $(LOGS)/14_fill.log flow/fill.tcl > /dev/null || { grep "^Error" $(LOGS)/14_fill.log; exit 1; }
	$(STAGE_END)

# The clock trunk alone on Metal4 and Metal5, then the rest with the trunk held
INPUTS_trunk := flow/trunk_route.tcl flow/trunk.tcl $(TCL_COMMON)
$(BUILD)/11_trunk.odb: $(BUILD)/11_fill.odb $(STAMPS)/trunk.sum
	$(STAGE_BEGIN)
	rm -f $@
	$(OPENROAD_RUN) -log $(LOGS)/14_trunk.log flow/trunk_route.tcl > /dev/null || { grep -E "^(trunk|Error)|ERROR" $(LOGS)/14_trunk.log | tail -5; exit 1; }
	$(STAGE_END)
trunk: $(BUILD)/11_trunk.odb

INPUTS_route := flow/detail_route.tcl flow/trunk.tcl flow/extraction.tcl flow/figures.tcl flow/paths.tcl $(TCL_COMMON) $(SDC)
$(BUILD)/12_route.odb: $(BUILD)/11_trunk.odb $(GRADE) $(STAMPS)/route.sum
	$(STAGE_BEGIN)
	$(OPENROAD_RUN) -log $(LOGS)/15_route.log flow/detail_route.tcl > /dev/null
	$(STAGE_END)
route: $(BUILD)/12_route.odb

# Timing ECO on the routed database: repairs what extracted timing misses, else passes the database on
# It reads the route stage's parasitics, extracted after that stage saved its database, since extraction rewrites the
# wires that the ECO reroutes.
# A net that the stage's extraction finds open is routed again in up to three rounds, each a session of its own; the
# stage fails if one is still open after them.
# Trunk nets that the ECO touches are routed by the trunk stage's rules in a session of their own, and the rest in a
# round 0 of the rerouting session (flow/eco.tcl).
INPUTS_eco := flow/eco.tcl flow/eco_close.tcl flow/eco_reroute.tcl flow/eco_electrical.tcl flow/eco_electrical.sh flow/trunk.tcl flow/trunk_route.tcl flow/extraction.tcl \
    flow/figures.tcl flow/paths.tcl flow/repair.tcl $(TCL_COMMON) $(SDC)
$(BUILD)/13_eco.odb: $(BUILD)/12_route.odb $(GRADE) $(STAMPS)/eco.sum
	$(STAGE_BEGIN)
	rm -f $@ $(BUILD)/13_eco_open.txt $(BUILD)/13_eco_trunk.txt
	$(OPENROAD_RUN) -log $(LOGS)/16_eco.log flow/eco.tcl > /dev/null
	if test -f $(BUILD)/13_eco_trunk.txt; then \
	    TRUNK_IN=13_eco_trunk_in.odb TRUNK_OUT=13_eco_trunk.odb TRUNK_NETS=$(BUILD)/13_eco_trunk.txt \
	        $(OPENROAD_RUN) -log $(LOGS)/16_eco_trunk.log flow/trunk_route.tcl > /dev/null || exit 1; \
	    ECO_ROUND=0 $(OPENROAD_RUN) -log $(LOGS)/16_eco_reroute_0.log flow/eco_reroute.tcl > /dev/null || exit 1; \
	fi
	for round in 1 2 3; do \
	    test -f $@ && break; \
	    test -f $(BUILD)/13_eco_open.txt || { echo "eco: no database and no list of open nets" >&2; exit 1; }; \
	    ECO_ROUND=$$round $(OPENROAD_RUN) -log $(LOGS)/16_eco_reroute_$$round.log flow/eco_reroute.tcl > /dev/null \
	        || exit 1; \
	done; \
	test -f $@ || { echo "eco: nets still open after three rerouting rounds, listed in $(BUILD)/13_eco_open.txt" >&2; exit 1; }
	flow/eco_electrical.sh $(OPENROAD_RUN)
	$(STAGE_END)
eco: $(BUILD)/13_eco.odb

# Final database, DEF, netlist and parasitics, then GDS
INPUTS_final := flow/final.tcl flow/extraction.tcl flow/figures.tcl flow/paths.tcl $(TCL_COMMON) $(SDC)
FINAL := $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.pg.v $(BUILD)/final.spef \
    $(BUILD)/final_slow.spef $(BUILD)/final_fast.spef
$(FINAL) &: $(BUILD)/13_eco.odb $(GRADE) $(STAMPS)/final.sum
	$(STAGE_BEGIN)
	$(OPENROAD_RUN) -log $(LOGS)/17_final.log flow/final.tcl > /dev/null
	$(STAGE_END)
final: $(FINAL)

# The kit's SRAM GDS holds empty bit-cell placeholders, which may stay empty.
GDS_LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM).gds
EMPTY_CELLS := ^RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$$
INPUTS_gds := flow/stream.py $(GDS_LAYER_MAP) $(KIT_GDS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)
$(BUILD)/final.gds: $(BUILD)/final.def $(STAMPS)/gds.sum
	$(STAGE_BEGIN)
	$(PYTHON) flow/stream.py --def $(BUILD)/final.def --top $(DESIGN) --layer-map $(GDS_LAYER_MAP) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --gds $(KIT_GDS) --allow-empty '$(EMPTY_CELLS)' --out $@ \
	    > $(LOGS)/18_gds.log 2>&1 || { tail -5 $(LOGS)/18_gds.log; exit 1; }
	$(STAGE_END)
gds: $(BUILD)/final.gds

backend: gds

# Own checks
# Each prints its figure and fails on a miss, and each must catch the bad inputs kept under tests/cases.
CHECK_STAGE ?= final.odb
check-utilization: $(BUILD)/4_scan.odb
	$(OPENROAD_PYTHON) scripts/check_utilization.py $(BUILD)/4_scan.odb

check-trunk: $(BUILD)/$(CHECK_STAGE)
	$(OPENROAD_PYTHON) scripts/check_clock_trunk.py $(BUILD)/$(CHECK_STAGE)

check-clock: $(BUILD)/$(CHECK_STAGE) $(GRADE)
	@mkdir -p $(LOGS)
	CHECK_DATABASE=$(CHECK_STAGE) $(OPENROAD_RUN) -log $(LOGS)/check_clock.log scripts/check_clock_tree.tcl > /dev/null \
	    || { grep -E "^(clk|  |FAIL)" $(LOGS)/check_clock.log; exit 1; }
	@grep -E "^(clk|  )" $(LOGS)/check_clock.log

# Scan shift through every chain and a four-state reset, on the netlist of the checked database
SIM_DIR := $(BUILD)/sim
check-scan: $(BUILD)/$(CHECK_STAGE)
	$(OPENROAD_PYTHON) scripts/gate_sim.py scan $(BUILD)/$(CHECK_STAGE) --work $(SIM_DIR)/scan

check-reset: $(BUILD)/$(CHECK_STAGE)
	$(OPENROAD_PYTHON) scripts/gate_sim.py reset $(BUILD)/$(CHECK_STAGE) --work $(SIM_DIR)/reset

# Cells by the step of the flow that made them, against the synthesized netlist at the floorplan
check-cells: $(BUILD)/$(CHECK_STAGE) $(BUILD)/1_floorplan.odb
	$(OPENROAD_PYTHON) scripts/count_cells.py $(BUILD)/$(CHECK_STAGE)

backend-checks: check-utilization check-trunk check-clock check-scan check-reset check-cells

backend-cases: $(BUILD)/4_scan.odb $(BUILD)/$(CHECK_STAGE) $(GRADE)
	@for case in tests/cases/utilization/*.py; do \
	    $(OPENROAD_PYTHON) scripts/check_utilization.py --case $$case $(BUILD)/4_scan.odb || exit 1; \
	done
	@for case in tests/cases/count_cells/*.py; do \
	    $(OPENROAD_PYTHON) scripts/count_cells.py --case $$case $(BUILD)/$(CHECK_STAGE) || exit 1; \
	done
	@for case in tests/cases/clock_trunk/*.py; do \
	    $(OPENROAD_PYTHON) scripts/check_clock_trunk.py --case $$case $(BUILD)/$(CHECK_STAGE) || exit 1; \
	done
	@for case in tests/cases/scan/*.py; do \
	    $(OPENROAD_PYTHON) scripts/gate_sim.py scan $(BUILD)/$(CHECK_STAGE) --work $(SIM_DIR)/scan_case --case $$case \
	        || exit 1; \
	done
	@for case in tests/cases/reset/*.py; do \
	    $(OPENROAD_PYTHON) scripts/gate_sim.py reset $(BUILD)/$(CHECK_STAGE) --work $(SIM_DIR)/reset_case --case $$case \
	        || exit 1; \
	done
	@for case in tests/cases/clock_tree/*.tcl; do \
	    CHECK_DATABASE=$(CHECK_STAGE) CHECK_CASE=$$case $(OPENROAD_RUN) -log $(LOGS)/check_clock_case.log \
	        scripts/check_clock_tree.tcl > /dev/null; status=$$?; \
	    grep -E "^case" $(LOGS)/check_clock_case.log; test $$status -eq 0 || exit 1; \
	done

# Hand-off views: GDS, final netlist in both forms, parasitics, abstract, a timing model for the slow, typical and
# fast corners, both modes' constraints, the pin order and the grade set-up with its generator
# The views that need a session of their own are made by a make of their own, THREADS of them side by side and each
# on one thread. It is called through a variable so that a dry run starts nothing.
HANDOFF := $(BUILD)/handoff
MODEL_WORK := $(BUILD)/timing_model
HANDOFF_MAKE = $(MAKE)
OPENROAD_VIEW = $(OPENROAD) -no_init -no_splash -threads 1 -exit
MODEL_CORNERS := slow typ fast
HANDOFF_VIEWS := $(foreach corner,$(MODEL_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib) $(HANDOFF)/$(DESIGN).lef \
    $(HANDOFF)/constraints/func.sdc $(HANDOFF)/constraints/shift.sdc
INPUTS_handoff := flow/timing_model.tcl flow/liberty_model.py flow/abstract.tcl flow/handoff_sdc.tcl $(TCL_COMMON) \
    $(SDC) flow/pin_order.txt flow/grade.py $(LIB_TYP)
$(HANDOFF)/stamp: $(FINAL) $(BUILD)/final.gds $(GRADE) $(STAMPS)/handoff.sum
	$(STAGE_BEGIN)
	@rm -rf $(HANDOFF) $(MODEL_WORK); mkdir -p $(HANDOFF)/constraints $(HANDOFF)/grade
	$(HANDOFF_MAKE) --no-print-directory -j $(THREADS) handoff-views
	cp $(BUILD)/final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(BUILD)/final.v $(HANDOFF)/$(DESIGN).v
	cp $(BUILD)/final.pg.v $(HANDOFF)/$(DESIGN).pg.v
	cp $(BUILD)/final.spef $(HANDOFF)/$(DESIGN).spef
	cp $(BUILD)/final_slow.spef $(HANDOFF)/$(DESIGN)_slow.spef
	cp $(BUILD)/final_fast.spef $(HANDOFF)/$(DESIGN)_fast.spef
	cp flow/pin_order.txt $(HANDOFF)/
	cp $(GRADE) flow/grade.py $(HANDOFF)/grade/
	@touch $@
	$(STAGE_END)
handoff: $(HANDOFF)/stamp

.PHONY: handoff-views
handoff-views: $(HANDOFF_VIEWS)

# Each corner's model in a session of its own: with several corners loaded, the fast model would take the slow
# corner's clock-to-output and hide hold misses at the chip's level.
$(HANDOFF)/$(DESIGN)_%.lib:
	@mkdir -p $(MODEL_WORK)/$*
	MODEL_CORNER=$* MODEL_WORK=$(MODEL_WORK)/$* $(OPENROAD_VIEW) -log $(LOGS)/19_model_$*.log \
	    flow/timing_model.tcl > /dev/null
	$(PYTHON) flow/liberty_model.py --frame $(MODEL_WORK)/$*/frame.lib --figures $(MODEL_WORK)/$*/figures.tsv --out $@

$(HANDOFF)/$(DESIGN).lef:
	$(OPENROAD_VIEW) -log $(LOGS)/19_abstract.log flow/abstract.tcl > /dev/null

$(HANDOFF)/constraints/%.sdc:
	SDC_MODE=$* $(OPENROAD_VIEW) -log $(LOGS)/19_sdc_$*.log flow/handoff_sdc.tcl > /dev/null

# Hand-off views held to the final database
# The model check times the database once for each corner and keeps that result for the bad-input cases.
MODEL_CHECK := $(BUILD)/model_check
check-abstract: $(HANDOFF)/stamp
	$(PYTHON) scripts/check_abstract.py --def $(BUILD)/final.def --lef $(HANDOFF)/$(DESIGN).lef

check-pin-order: $(HANDOFF)/stamp
	$(PYTHON) scripts/check_pin_order.py --def $(BUILD)/final.def --order $(HANDOFF)/pin_order.txt

check-handoff-sdc: $(HANDOFF)/stamp
	$(PYTHON) scripts/check_handoff_sdc.py --handoff $(HANDOFF) --liberty $(LIB_SLOW)

model_check_args = --model $(HANDOFF)/$(DESIGN)_$(1).lib --sdc $(MODEL_WORK)/$(1)/func.sdc \
    --spef $(BUILD)/final_$(1).spef --def $(BUILD)/final.def --work $(MODEL_CHECK)/$(1) --openroad $(OPENROAD) \
    --threads $(THREADS)
check-model-%: $(HANDOFF)/stamp
	$(PYTHON) scripts/check_timing_model.py --corner $* $(call model_check_args,$*)

handoff-checks: check-abstract check-pin-order check-handoff-sdc check-model-slow check-model-fast

handoff-cases: $(HANDOFF)/stamp
	@for case in tests/cases/handoff/abstract_*.py; do \
	    $(PYTHON) scripts/check_abstract.py --def $(BUILD)/final.def --lef $(HANDOFF)/$(DESIGN).lef --case $$case \
	        || exit 1; \
	done
	@for case in tests/cases/handoff/pin_order_*.py; do \
	    $(PYTHON) scripts/check_pin_order.py --def $(BUILD)/final.def --order $(HANDOFF)/pin_order.txt --case $$case \
	        || exit 1; \
	done
	@for case in tests/cases/handoff/sdc_*.py; do \
	    $(PYTHON) scripts/check_handoff_sdc.py --handoff $(HANDOFF) --liberty $(LIB_SLOW) --case $$case || exit 1; \
	done
	@for corner in slow fast; do \
	    for case in tests/cases/handoff/model_*.py; do \
	        $(PYTHON) scripts/check_timing_model.py --corner $$corner $(call model_check_args,$$corner) --case $$case \
	            || exit 1; \
	    done; \
	done

# Full sign-off: every stage to GDS and the hand-off views of release 1.1 and of the ECO of release 1.2, both sign-off
# configurations, then the project's own checks on both final databases.
# The own checks run while the commands run (they read the same final databases and write only under sim/,
# model_check/ and logs/), and the commands' verdicts are printed once all have ended. The two commands run side by
# side on half the threads each, since most of each is the kit's extra DRC rules on one core.
# Every part runs even when an earlier one misses; the target fails if any of them did.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
SIGNOFF_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))
# The own checks are called through a variable of their own: GNU make runs a recipe line that names $(MAKE) directly
# even under -n, which would start the sign-off command from a dry run.
OWN_CHECK_MAKE = $(MAKE)
OWN_CHECKS := check-utilization check-trunk check-clock check-scan check-reset check-cells backend-cases \
    handoff-checks handoff-cases eco-checks
.PHONY: signoff handoff check-abstract check-pin-order check-handoff-sdc handoff-checks handoff-cases
signoff: handoff eco-handoff
	@status=0; \
	date -u "+%FT%TZ begin signoff" >> $(STAGE_TIMES); \
	( signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(LOGS)/signoff.log 2>&1; \
	  echo $$? > $(LOGS)/signoff.rc; date -u "+%FT%TZ end signoff" >> $(STAGE_TIMES) ) & \
	command_pid=$$!; \
	( signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(ECO_LOGS)/signoff.log 2>&1; \
	  echo $$? > $(ECO_LOGS)/signoff.rc; date -u "+%FT%TZ end eco signoff" >> $(STAGE_TIMES) ) & \
	eco_pid=$$!; \
	for check in $(OWN_CHECKS); do \
	    echo "== $$check"; $(OWN_CHECK_MAKE) --no-print-directory $$check || { echo "== $$check missed"; status=1; }; \
	done; \
	wait $$command_pid; \
	wait $$eco_pid; \
	for log in $(LOGS) $(ECO_LOGS); do \
	    test "$$(cat $$log/signoff.rc 2>/dev/null)" = 0 || status=1; \
	    grep -a -E "^SIGNOFF " $$log/signoff.log || { echo "signoff gave no verdict in $$log"; tail -5 $$log/signoff.log; \
	        status=1; }; \
	done; \
	exit $$status
