# Release 1.2: entry parity injection, a functional ECO on release 1.1's final database
# The frozen RTL, model, bench and flow stay as they are, so that make still rebuilds release 1.1. The patch in eco/
# changes a copy of them, and the copy is synthesized by the same script.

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
INPUTS_eco_synth := flow/synth.tcl flow/abc_area.script $(KIT_FILES) $(DONT_USE_CELLS) $(CLOCK_PERIOD_PS) $(ABC_DRIVER) \
    $(ABC_LOAD_PF)
$(ECO_FLOW)/synth.v: $(ECO_DESIGN_JSON) $(STAMPS)/eco_synth.sum
	@mkdir -p $(ECO_LOGS)
	date -u "+%FT%TZ begin eco synth" >> $(ECO_LOGS)/stage_times.txt
	RTL_FILES="$(eco_files)" SYNTH_DIR=$(ECO_FLOW) TMPDIR=/tmp $(YOSYS) -q -l $(ECO_LOGS)/1_synth.log -c flow/synth.tcl
	date -u "+%FT%TZ end eco synth" >> $(ECO_LOGS)/stage_times.txt
eco-synth: $(ECO_FLOW)/synth.v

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
	    flow/eco_place.tcl > /dev/null
	date -u "+%FT%TZ end eco place" >> $(ECO_LOGS)/stage_times.txt
eco-place: $(ECO_FLOW)/eco_3_place.odb

# Route of the changed nets, fill and extraction; the result takes the name of the timing ECO's database, which the
# final stage reads
INPUTS_eco_route := flow/eco_route.tcl flow/eco_close.tcl flow/trunk.tcl flow/extraction.tcl flow/figures.tcl \
    flow/paths.tcl flow/repair.tcl $(TCL_COMMON) $(SDC)
$(ECO_FLOW)/13_eco.odb: $(ECO_FLOW)/eco_3_place.odb $(GRADE) $(STAMPS)/eco_route.sum
	date -u "+%FT%TZ begin eco route" >> $(ECO_LOGS)/stage_times.txt
	rm -f $@
	@mkdir -p $(ECO_FLOW)/grade
	cp $(GRADE) $(ECO_FLOW)/grade/
	BUILD_DIR=$(ECO_FLOW) $(OPENROAD_RUN) -log $(ECO_LOGS)/4_route.log flow/eco_route.tcl > /dev/null
	date -u "+%FT%TZ end eco route" >> $(ECO_LOGS)/stage_times.txt
eco-route: $(ECO_FLOW)/13_eco.odb
