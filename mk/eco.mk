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
