# Landing checks: sign-off's function group, the flow through global placement, and the early constraint run

SIGNOFF_CONFIG := signoff/levanzo_e2ec.toml
CI_ONLY ?= lock,design,bench,coverage,mutants
CHECKED_DATABASE := build/flow/levanzo_e2ec/7_scan_chains.odb

.PHONY: ci ci-function ci-early ci-sizes sizes-cases test

ci: ci-function ci-eco-function ci-sizes ci-eco-sizes ci-flow ci-early

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_ONLY) -j $(THREADS) --out build/signoff/ci-function

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(CHECKED_DATABASE) -j $(THREADS) --out build/signoff/ci-early

test: ci

# Bench at the other accepted sizes, 24 and 40 initiators
# The bench binds no parameter of the design, so each size is built from a copy of the RTL with the top's default
# changed, and the bench checks the ID register against +initiators. The kit's clock gate is modelled by
# tb/e2ec_kit_cells.sv here, since the sign-off command's own model from Liberty exists only inside its runs.
SIZES := 24 40
SIZES_BUILD := build/sizes
SIZE_RUNS := test=workload,cycles=2000 test=banks test=sweeper test=sequence test=errors test=registers \
    test=core_reset test=random,seed=3,cycles=20000
SIZE_RUN_SECONDS := 300
SIZE_CASES := $(wildcard tests/cases/sizes/*.sed)
SIZE_CASE_INITIATORS := 40

BENCH_TOP := $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' \
    $(DESIGN_JSON) 2>/dev/null)
BENCH_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
    $(DESIGN_JSON) 2>/dev/null)
BENCH_PERIOD_NS := $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
    $(DESIGN_JSON) 2>/dev/null)
SRAM_MODELS := $(SRAM_DIR)/verilog/$(SRAM).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
VERILATOR_BENCH := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-split-cfuncs 1000 -j $(THREADS) \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# $(call size_build,FOLDER,INITIATORS,CASE,SOURCE): the RTL copy, with the sed script CASE applied first if one is
# given, from the folder SOURCE (the ECO's patched copy) if one is given
define size_build
@test -n "$(BENCH_FILES)" || { echo "no bench: $(DESIGN_JSON) names no bench files"; exit 1; }
rm -rf $(1)
mkdir -p $(1)/rtl
cp $(addprefix $(4),$(RTL_FILES)) $(1)/rtl/
$(if $(3),sed -i -f $(3) $(1)/rtl/*.sv)
$(if $(3),@changed=0; for file in $(RTL_FILES); do cmp -s $$file $(1)/rtl/$$(basename $$file) || changed=1; done; \
    test $$changed -eq 1 || { echo "$(3) changes no RTL file"; exit 1; })
sed -i -e 's/^\(  parameter int NUM_INITIATORS = \)[0-9]*$$/\1$(2)/' $(1)/rtl/$(DESIGN).sv
@grep -qx '  parameter int NUM_INITIATORS = $(2)' $(1)/rtl/$(DESIGN).sv || { echo "top copy not set to $(2)"; exit 1; }
$(VERILATOR_BENCH) --Mdir $(1)/obj --top-module $(BENCH_TOP) -o bench $(SRAM_MODELS) tb/e2ec_kit_cells.sv \
    $(addprefix $(1)/rtl/,$(notdir $(RTL_FILES))) $(addprefix $(4),$(BENCH_FILES)) > $(1)/build.log 2>&1 \
    || { tail -20 $(1)/build.log; exit 1; }
endef

# $(call size_runs,FOLDER,INITIATORS,RUNS): every run of RUNS, listed in FOLDER/runs.txt. A run passes when it ends
# in time, its last line before the simulator's report is BENCH PASS, and it prints no failure, error or failed
# assertion.
define size_runs
@: > $(1)/runs.txt; \
for run in $(3); do \
    log=$(1)/run_$$(echo $$run | tr ',=' '__').log; \
    timeout $(SIZE_RUN_SECONDS) $(1)/obj/bench $$(echo +$$run | sed 's/,/ +/g') +initiators=$(2) \
        +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
    last=$$(grep -v -e '^- ' -e '^ *$$' $$log | tail -1); \
    verdict=FAIL; \
    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
        verdict=PASS; \
    fi; \
    echo "$$verdict $(2) initiators, $$run: $$(grep -E '^(FIGURE|BENCH FAIL)' $$log | tr '\n' ' ')(exit $$status)" \
        | tee -a $(1)/runs.txt; \
done
endef

$(SIZES_BUILD)/%/runs.txt: FORCE
	$(call size_build,$(SIZES_BUILD)/$*,$*,)
	$(call size_runs,$(SIZES_BUILD)/$*,$*,$(SIZE_RUNS))
	@! grep -q '^FAIL' $@

ci-sizes: $(foreach size,$(SIZES),$(SIZES_BUILD)/$(size)/runs.txt)


# Each case must fail a run at 40 initiators with the text it expects
$(SIZES_BUILD)/case_%/runs.txt: tests/cases/sizes/%.sed FORCE
	$(call size_build,$(SIZES_BUILD)/case_$*,$(SIZE_CASE_INITIATORS),$<)
	$(call size_runs,$(SIZES_BUILD)/case_$*,$(SIZE_CASE_INITIATORS),$(SIZE_RUNS))
	@expect="$$(sed -n 's/^# expect: //p' $<)"; test -n "$$expect" || { echo "$< expects nothing"; exit 1; }; \
	grep -q '^FAIL' $@ || { echo "case $*: every run passed"; exit 1; }; \
	grep -qF "$$expect" $(SIZES_BUILD)/case_$*/run_*.log || { echo "case $*: no run printed $$expect"; exit 1; }; \
	echo "case $*: caught, $$expect"

sizes-cases: $(foreach case,$(SIZE_CASES),$(SIZES_BUILD)/case_$(basename $(notdir $(case)))/runs.txt)
	@test -n "$(SIZE_CASES)" || { echo "no case in tests/cases/sizes"; exit 1; }
