# Release 1.2: entry parity injection, a functional ECO on release 1.1's final database
# The frozen RTL, model, bench and flow stay as they are, so that make still rebuilds release 1.1. The patch in eco/
# changes a copy of them, and the copy is synthesized by the same script.

# The ECO's final, GDS and hand-off views are made by a make of their own with BUILD set to the ECO's folder
# (ECO_MAKE below), in which the frozen rules alone apply: there this file's rules would name the same files.
ifeq ($(ECO_INNER),)

ECO_PATCH := eco/entry_inject.patch
ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_DESIGN_JSON := $(ECO_BUILD)/design.json
ECO_FLOW := $(ECO_BUILD)/flow/$(DESIGN)
ECO_LOGS := $(ECO_FLOW)/logs
ECO_CONFIG := signoff/levanzo_e2ec_inject.toml

ECO_COPIED := $(DESIGN_JSON) $(RTL_FILES) $(shell $(PYTHON) -c 'import json, sys; \
    print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON) 2>/dev/null)
eco_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' \
    $(ECO_DESIGN_JSON) files 2>/dev/null)

.PHONY: eco-source eco-synth

# Patched copy
INPUTS_eco_source := $(ECO_PATCH) $(ECO_COPIED) scripts/eco_design.py
$(ECO_DESIGN_JSON): $(STAMPS)/eco_source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_COPIED) $(ECO_SOURCE)/
	patch -p1 -s -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH)
	$(PYTHON) scripts/eco_design.py --source $(ECO_SOURCE) --out $@
eco-source: $(ECO_DESIGN_JSON)

# Synthesis of the copy
# It reruns when the patched RTL changes, not when only the patched bench does. The stamp is taken after the copy is
# made, and reads the copy's own list of files.
INPUTS_eco_synth = flow/synth.tcl flow/abc_area.script $(KIT_FILES) $(DONT_USE_CELLS) $(CLOCK_PERIOD_PS) $(ABC_DRIVER) \
    $(ABC_LOAD_PF) $(eco_files)
$(STAMPS)/eco_synth.sum: $(ECO_DESIGN_JSON)
$(ECO_FLOW)/synth.v: $(STAMPS)/eco_synth.sum | $(ECO_DESIGN_JSON)
	@mkdir -p $(ECO_LOGS)
	date -u "+%FT%TZ begin eco synth" >> $(ECO_LOGS)/stage_times.txt
	RTL_FILES="$(eco_files)" SYNTH_DIR=$(ECO_FLOW) TMPDIR=/tmp $(YOSYS) -q -l $(ECO_LOGS)/1_synth.log -c flow/synth.tcl
	date -u "+%FT%TZ end eco synth" >> $(ECO_LOGS)/stage_times.txt
eco-synth: $(ECO_FLOW)/synth.v

# Landing checks of the patched copy: its bench, coverage and mutants by its own configuration, and the bench at the
# other sizes with the ECO's own runs added
.PHONY: ci-eco-function ci-eco-sizes
ECO_SIZE_RUNS := test=inject test=resets
ci-eco-function: $(ECO_DESIGN_JSON)
	signoff run $(ECO_CONFIG) --only design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-eco-function

$(SIZES_BUILD)/eco_%/runs.txt: $(ECO_DESIGN_JSON) FORCE
	$(call size_build,$(SIZES_BUILD)/eco_$*,$*,,$(ECO_SOURCE)/)
	$(call size_runs,$(SIZES_BUILD)/eco_$*,$*,$(SIZE_RUNS) $(ECO_SIZE_RUNS))
	@! grep -q '^FAIL' $@

ci-eco-sizes: $(foreach size,$(SIZES),$(SIZES_BUILD)/eco_$(size)/runs.txt)

# Logic copied into the frozen design's final database
.PHONY: eco-logic eco-place eco-route eco-final eco-gds
ECO_START := $(BUILD)/final.odb
ECO_REPORTS := $(ECO_FLOW)/reports
INPUTS_eco_logic := flow/eco_logic.py $(COMMON) $(KIT_FILES)
$(ECO_FLOW)/eco_1_logic.odb: $(ECO_FLOW)/synth.v $(ECO_START) $(STAMPS)/eco_logic.sum
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	date -u "+%FT%TZ begin eco logic" >> $(ECO_LOGS)/stage_times.txt
	BUILD_DIR=$(ECO_FLOW) $(OPENROAD_PYTHON) flow/eco_logic.py --start $(ECO_START) --netlist $(ECO_FLOW)/synth.v \
	    --out $@ --report $(ECO_REPORTS)/eco_logic.json > $(ECO_LOGS)/1_logic.log 2>&1 \
	    || { grep -v '^\[' $(ECO_LOGS)/1_logic.log | tail -20; exit 1; }
	date -u "+%FT%TZ end eco logic" >> $(ECO_LOGS)/stage_times.txt
eco-logic: $(ECO_FLOW)/eco_1_logic.odb

# First places, clock, reset and scan connections, then legal places and repair of the new nets
INPUTS_eco_connect := flow/eco_place.py $(COMMON)
$(ECO_FLOW)/eco_2_connect.odb: $(ECO_FLOW)/eco_1_logic.odb $(STAMPS)/eco_connect.sum
	date -u "+%FT%TZ begin eco connect" >> $(ECO_LOGS)/stage_times.txt
	BUILD_DIR=$(ECO_FLOW) $(OPENROAD_PYTHON) flow/eco_place.py --start $< --logic $(ECO_REPORTS)/eco_logic.json \
	    --out $@ --report $(ECO_REPORTS)/eco_connect.json > $(ECO_LOGS)/2_connect.log 2>&1 \
	    || { grep -v '^\[' $(ECO_LOGS)/2_connect.log | tail -20; exit 1; }
	date -u "+%FT%TZ end eco connect" >> $(ECO_LOGS)/stage_times.txt

INPUTS_eco_place := flow/eco_place.tcl flow/extraction.tcl $(TCL_COMMON) $(SDC)
$(ECO_FLOW)/eco_3_place.odb: $(ECO_FLOW)/eco_2_connect.odb $(GRADE) $(BUILD)/final.spef $(STAMPS)/eco_place.sum
	date -u "+%FT%TZ begin eco place" >> $(ECO_LOGS)/stage_times.txt
	BUILD_DIR=$(ECO_FLOW) ECO_START_SPEF=$(BUILD)/final.spef $(OPENROAD_RUN) -log $(ECO_LOGS)/3_place.log \
	    flow/eco_place.tcl > $(ECO_LOGS)/3_place.out 2>&1 || { grep -E "^(eco|Error)" $(ECO_LOGS)/3_place.out | tail -5; exit 1; }
	date -u "+%FT%TZ end eco place" >> $(ECO_LOGS)/stage_times.txt
eco-place: $(ECO_FLOW)/eco_3_place.odb

# Route of the changed nets, fill and extraction; the result takes the name of the timing ECO's database, which the
# final stage reads. After the route come the touch-ups on the extracted database: electrical limits, setup at the
# slow corner (flow/eco_setup.tcl), and the electrical limits again on what the setup touch-up changed.
ECO_TOUCHUP_CELLS := $(ECO_REPORTS)/eco_touchup_cells.txt
INPUTS_eco_route := flow/eco_route.tcl flow/eco_close.tcl flow/eco_electrical.tcl flow/eco_electrical.sh flow/eco_setup.tcl flow/eco_reroute.tcl flow/trunk.tcl flow/extraction.tcl flow/figures.tcl \
    flow/paths.tcl flow/repair.tcl $(TCL_COMMON) $(SDC)
$(ECO_FLOW)/13_eco.odb: $(ECO_FLOW)/eco_3_place.odb $(GRADE) $(STAMPS)/eco_route.sum
	date -u "+%FT%TZ begin eco route" >> $(ECO_LOGS)/stage_times.txt
	rm -f $@ $(ECO_FLOW)/13_eco_round*.odb $(ECO_REPORTS)/eco_conflicts.txt $(ECO_TOUCHUP_CELLS)
	@mkdir -p $(ECO_FLOW)/grade
	cp $(GRADE) $(ECO_FLOW)/grade/
	for round in 0 1 2 3 4; do \
	    ECO_ROUND=$$round BUILD_DIR=$(ECO_FLOW) $(OPENROAD_RUN) -log $(ECO_LOGS)/4_route_$$round.log flow/eco_route.tcl \
	        > $(ECO_LOGS)/4_route_$$round.out 2>&1 || { grep -E "^(eco|Error)" $(ECO_LOGS)/4_route_$$round.out | tail -5; \
	        exit 1; }; \
	    test -f $@ && break; \
	    test -f $(ECO_FLOW)/13_eco_round$$round.odb || { echo "eco route: round $$round left no database" >&2; exit 1; }; \
	done; \
	test -f $@ || { echo "eco route: no routed database after five rounds" >&2; exit 1; }
	BUILD_DIR=$(ECO_FLOW) TOUCHUP_CELLS=$(ECO_TOUCHUP_CELLS) flow/eco_electrical.sh $(OPENROAD_RUN)
	BUILD_DIR=$(ECO_FLOW) TOUCHUP_CELLS=$(ECO_TOUCHUP_CELLS) TOUCHUP=setup flow/eco_electrical.sh $(OPENROAD_RUN)
	BUILD_DIR=$(ECO_FLOW) TOUCHUP_CELLS=$(ECO_TOUCHUP_CELLS) TOUCHUP_PASSES="3 4" flow/eco_electrical.sh $(OPENROAD_RUN)
	date -u "+%FT%TZ end eco route" >> $(ECO_LOGS)/stage_times.txt
eco-route: $(ECO_FLOW)/13_eco.odb

# Final views, GDS and hand-off views of the ECO, by the frozen flow's own rules on the ECO's folder
# A make of its own runs those rules with BUILD set to the ECO's folder. It is told that the database it starts
# from is made (-o), since its own rule for that file would build the flow again there, and the target is removed
# first so that the inner make rebuilds it.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_FLOW) ECO_INNER=1
ECO_FINAL := $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.pg.v \
    $(ECO_FLOW)/final.spef $(ECO_FLOW)/final_slow.spef $(ECO_FLOW)/final_fast.spef
$(ECO_FINAL) &: $(ECO_FLOW)/13_eco.odb
	rm -f $(ECO_FINAL)
	$(ECO_MAKE) -o $(ECO_FLOW)/13_eco.odb final
eco-final: $(ECO_FINAL)

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def
	rm -f $@
	$(ECO_MAKE) $(foreach file,$(ECO_FINAL) $(ECO_FLOW)/13_eco.odb,-o $(file)) gds
eco-gds: $(ECO_FLOW)/final.gds

.PHONY: eco-handoff eco-checks
$(ECO_FLOW)/handoff/stamp: $(ECO_FINAL) $(ECO_FLOW)/final.gds
	rm -f $@
	$(ECO_MAKE) $(foreach file,$(ECO_FINAL) $(ECO_FLOW)/final.gds $(ECO_FLOW)/13_eco.odb,-o $(file)) handoff
eco-handoff: $(ECO_FLOW)/handoff/stamp

# Own checks on the ECO's final database and hand-off views
ECO_CHECKS := check-trunk check-clock check-scan check-reset handoff-checks
eco-checks: $(ECO_FLOW)/handoff/stamp
	@status=0; \
	for check in $(ECO_CHECKS); do \
	    echo "== eco $$check"; \
	    $(ECO_MAKE) $(foreach file,$(ECO_FINAL) $(ECO_FLOW)/final.gds $(ECO_FLOW)/13_eco.odb $(ECO_FLOW)/handoff/stamp,-o $(file)) \
	        $$check || { echo "== eco $$check missed"; status=1; }; \
	done; \
	exit $$status

# Layout picture of the ECO's final database
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)
	$(ECO_MAKE) $(foreach file,$(ECO_FINAL) $(ECO_FLOW)/13_eco.odb,-o $(file)) final-picture

endif
