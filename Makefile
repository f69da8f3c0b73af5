DESIGN := levanzo_e2ec
DESIGN_JSON ?= design.json
THREADS ?= 8

PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD ?= openroad
YOSYS ?= yosys

BUILD := build/flow/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

.PHONY: all flow grade synth floorplan place report picture final-picture ci-flow ci-checks floorplan-cases clean-flow FORCE
all: flow

# Kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist

export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEF := $(SRAM_DIR)/lef/$(SRAM).lef
export LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
# Typical views, read only for the typical timing model of the hand-off
export LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export SET_RC := $(PLATFORM_DIR)/setRC.tcl
KIT_FILES := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(LIB_SLOW) $(LIB_FAST)

# The platform's own list, read rather than retyped, so that a kit update carries over
export DONT_USE_CELLS := $(shell awk '/^export DONT_USE_CELLS/ {on = 1; next} \
    on {more = /\\$$/; sub(/\\$$/, ""); printf "%s ", $$0; if (!more) exit}' $(PLATFORM_DIR)/config.mk)

# Design
export DESIGN_TOP := $(DESIGN)
export RTL_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(DESIGN_JSON) 2>/dev/null)
export FLOW_DIR := flow
export BUILD_DIR := $(BUILD)
export SYNTH_DIR := $(BUILD)
export THREADS
export CLOCK_PERIOD_PS := 7500
export ABC_DRIVER := sg13g2_buf_4
export ABC_LOAD_PF := 0.006

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON = $(OPENROAD) -python -no_splash -exit
STAMP = @$(PYTHON) flow/stamp.py $@

# Stage times
# Each stage writes its start and end (UTC) to logs/stage_times.txt, so that a run's times can be read off its
# build folder. A stage that fails leaves its start only.
STAGE_TIMES = $(LOGS)/stage_times.txt
STAGE_BEGIN = @mkdir -p $(LOGS); date -u "+%FT%TZ begin $(@F)" >> $(STAGE_TIMES)
STAGE_END = @date -u "+%FT%TZ end $(@F)" >> $(STAGE_TIMES)

$(STAMPS)/%.sum: FORCE
	$(STAMP) $(INPUTS_$*)
FORCE:

# Grade set-up
INPUTS_grade := flow/grade.py $(TECH_LEF) $(LIB_SLOW) $(LIB_FAST)
GRADE := $(BUILD)/grade/grade.sdc $(BUILD)/grade/clock_ndr.tcl
$(GRADE) &: $(STAMPS)/grade.sum
	@mkdir -p $(BUILD)/grade
	$(PYTHON) flow/grade.py --tech-lef $(TECH_LEF) --liberty $(LIB_SLOW) $(LIB_FAST) --out $(BUILD)/grade
grade: $(GRADE)

# Synthesis
INPUTS_synth := flow/synth.tcl flow/abc_area.script $(DESIGN_JSON) $(RTL_FILES) $(KIT_FILES) \
    $(DONT_USE_CELLS) $(CLOCK_PERIOD_PS) $(ABC_DRIVER) $(ABC_LOAD_PF)
$(BUILD)/synth.v: $(STAMPS)/synth.sum
	$(STAGE_BEGIN)
	@mkdir -p $(LOGS)
	@test -n "$(RTL_FILES)" || { echo "no RTL: $(DESIGN_JSON) names no files"; exit 1; }
	TMPDIR=/tmp $(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	$(STAGE_END)
synth: $(BUILD)/synth.v

# Floorplan, pins and macros on OpenDB
COMMON := flow/design.py
INPUTS_floorplan := flow/floorplan.py $(COMMON) $(KIT_FILES)
$(BUILD)/1_floorplan.odb: $(BUILD)/synth.v $(STAMPS)/floorplan.sum
	$(STAGE_BEGIN)
	$(OPENROAD_PYTHON) flow/floorplan.py > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }
	$(STAGE_END)

INPUTS_pins := flow/pins.py flow/pin_order.txt $(COMMON)
$(BUILD)/2_pins.odb: $(BUILD)/1_floorplan.odb $(STAMPS)/pins.sum
	$(STAGE_BEGIN)
	$(OPENROAD_PYTHON) flow/pins.py > $(LOGS)/3_pins.log 2>&1 || { tail -20 $(LOGS)/3_pins.log; exit 1; }
	$(STAGE_END)

INPUTS_macros := flow/macros.py $(COMMON)
$(BUILD)/3_macros.odb: $(BUILD)/2_pins.odb $(STAMPS)/macros.sum
	$(STAGE_BEGIN)
	$(OPENROAD_PYTHON) flow/macros.py > $(LOGS)/4_macros.log 2>&1 || { tail -20 $(LOGS)/4_macros.log; exit 1; }
	$(STAGE_END)

floorplan: $(BUILD)/3_macros.odb

# Tcl stages
TCL_COMMON := flow/load.tcl flow/config.tcl
INPUTS_scan := flow/scan.tcl $(TCL_COMMON)
$(BUILD)/4_scan.odb: $(BUILD)/3_macros.odb $(STAMPS)/scan.sum
	$(STAGE_BEGIN)
	$(OPENROAD_RUN) -log $(LOGS)/5_scan.log flow/scan.tcl > /dev/null
	$(STAGE_END)

INPUTS_pdn := flow/pdn.tcl $(TCL_COMMON)
$(BUILD)/5_pdn.odb: $(BUILD)/4_scan.odb $(STAMPS)/pdn.sum
	$(STAGE_BEGIN)
	$(OPENROAD_RUN) -log $(LOGS)/6_pdn.log flow/pdn.tcl > /dev/null
	$(STAGE_END)

SDC := constraints/func.sdc constraints/shift.sdc
INPUTS_gplace := flow/global_place.tcl $(TCL_COMMON) $(SDC)
$(BUILD)/6_gplace.odb: $(BUILD)/5_pdn.odb $(GRADE) $(STAMPS)/gplace.sum
	$(STAGE_BEGIN)
	$(OPENROAD_RUN) -log $(LOGS)/7_gplace.log flow/global_place.tcl > /dev/null
	$(STAGE_END)

INPUTS_chains := flow/scan_chains.py $(COMMON)
$(BUILD)/7_scan_chains.odb: $(BUILD)/6_gplace.odb $(STAMPS)/chains.sum
	$(STAGE_BEGIN)
	$(OPENROAD_PYTHON) flow/scan_chains.py > $(LOGS)/8_scan_chains.log 2>&1 || { tail -20 $(LOGS)/8_scan_chains.log; exit 1; }
	$(STAGE_END)

INPUTS_dplace := flow/detail_place.tcl $(TCL_COMMON) $(SDC)
$(BUILD)/placed.odb: $(BUILD)/7_scan_chains.odb $(GRADE) $(STAMPS)/dplace.sum
	$(STAGE_BEGIN)
	$(OPENROAD_RUN) -log $(LOGS)/9_dplace.log flow/detail_place.tcl > /dev/null
	$(STAGE_END)

place: $(BUILD)/placed.odb

INPUTS_report := flow/report_timing.tcl $(TCL_COMMON) $(SDC)
$(REPORTS)/placed_timing.rpt: $(BUILD)/placed.odb $(GRADE) $(STAMPS)/report.sum
	@mkdir -p $(REPORTS)
	$(OPENROAD_RUN) -log $(LOGS)/10_report.log flow/report_timing.tcl > /dev/null

report: $(REPORTS)/placed_timing.rpt
flow: report

# Layout picture for the run records
INPUTS_picture := flow/picture.py
$(REPORTS)/placed.png: $(BUILD)/placed.odb $(STAMPS)/picture.sum
	@mkdir -p $(REPORTS)
	$(OPENROAD_PYTHON) flow/picture.py $(BUILD)/placed.odb $@ > $(LOGS)/picture.log 2>&1 || { tail -5 $(LOGS)/picture.log; exit 1; }
picture: $(REPORTS)/placed.png

# Release picture: the final database, small enough to open the README
$(REPORTS)/final.png: $(BUILD)/final.odb $(STAMPS)/picture.sum
	@mkdir -p $(REPORTS) $(LOGS)
	$(OPENROAD_PYTHON) flow/picture.py $(BUILD)/final.odb $@ 600 > $(LOGS)/final_picture.log 2>&1 || { tail -5 $(LOGS)/final_picture.log; exit 1; }
final-picture: $(REPORTS)/final.png

# CI: through global placement and scan stitching, then the checks that stop a landing
CHECKED := $(BUILD)/7_scan_chains.odb
ci-flow: ci-checks

ci-checks: $(CHECKED) $(GRADE)
	@mkdir -p $(REPORTS)
	CHECK_DATABASE=$(notdir $(CHECKED)) CHECK_MODE=func $(OPENROAD_RUN) -log $(LOGS)/check_sdc_func.log flow/check_sdc.tcl > /dev/null
	CHECK_DATABASE=$(notdir $(CHECKED)) CHECK_MODE=shift $(OPENROAD_RUN) -log $(LOGS)/check_sdc_shift.log flow/check_sdc.tcl > /dev/null
	CHECK_DATABASE=$(notdir $(CHECKED)) $(OPENROAD_RUN) -log $(LOGS)/check_layout.log flow/check_layout.tcl > /dev/null
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(CHECKED)
	$(MAKE) floorplan-cases

# Each bad floorplan must be caught by the check
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan/*.py)
floorplan-cases: $(CHECKED)
	@for case in $(FLOORPLAN_CASES); do \
	    $(OPENROAD_PYTHON) scripts/check_floorplan.py --case $$case $(CHECKED) || exit 1; \
	done

clean-flow:
	rm -rf $(BUILD)

-include mk/*.mk
