# Murphi models of the sequence tracker, run by hand outside CI

MODEL_BUILD := build/model
RUMUR := rumur --threads 4 --pack-state off
MODEL_CC := cc -O2 -mcx16
MODEL_TIMEOUT := 300

# $(call model_pass,NAME,MODEL,SED_EDIT)
define model_pass
sed -e '$(3)' model/$(2).m > $(MODEL_BUILD)/$(1).m
$(RUMUR) $(MODEL_BUILD)/$(1).m --output $(MODEL_BUILD)/$(1).c
$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log || { tail -40 $(MODEL_BUILD)/$(1).log; exit 1; }
grep -q 'No error found' $(MODEL_BUILD)/$(1).log
@echo "$(1): $$(grep 'states, ' $(MODEL_BUILD)/$(1).log | tr -d '\t')"
endef

# A variant must change the model, and the verifier must stop on the named check.
# $(call model_fail,NAME,MODEL,SED_EDIT,MESSAGE)
define model_fail
sed -e '$(3)' model/$(2).m > $(MODEL_BUILD)/$(1).m
! cmp -s model/$(2).m $(MODEL_BUILD)/$(1).m
$(RUMUR) $(MODEL_BUILD)/$(1).m --output $(MODEL_BUILD)/$(1).c
$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log; test $$? -eq 1
grep -qF '$(4)' $(MODEL_BUILD)/$(1).log
@echo "$(1): fails on \"$(4)\""
endef

# Sizes
WINDOW_2 := s/^  WINDOW: 4;/  WINDOW: 2;/

# Stream variants
GAP_START_KEPT := /^procedure settle/,/^end;/{s/^    e.gap_open := true;$$/    if !e.gap_open then/;s/^    gap_age := 0;$$/    gap_age := 0; end; e.gap_open := true;/}
WINDOW_ERROR := s/^  elsif d <= AHEAD_LAST then$$/  elsif false then/
AHEAD_SHORT := s/^  elsif d <= AHEAD_LAST then$$/  elsif d < AHEAD_LAST then/
LIMIT_WRAPS := s/^  LOSS_LIMIT: 2;/  LOSS_LIMIT: 3;/
LIMIT_SHORT := s/^  LOSS_LIMIT: 2;/  LOSS_LIMIT: 0;/
DUPLICATE_TAKEN := s/^    if a\[d\] then$$/    if false then/
COUNT_IN_WINDOW := $(WINDOW_2);/^      if k > WINDOW then$$/{n;s/r.lost_count + 1/r.lost_count/}
NO_FINAL_ADVANCE := /^    a\[WINDOW\] := true;$$/{n;d}
RESYNC_EXPECTED := /^procedure restart/,/^end;/s/^  e.expected := (s + 1) % SEQ_MOD;$$/  e.expected := s;/
RESYNC_GAP_OPEN := /^procedure restart/,/^end;/s/^  e.gap_open := false;$$/  e.gap_open := true;/
SWEEP_DISABLED := $(WINDOW_2);s/^  SWEEP_ENABLE: true;/  SWEEP_ENABLE: false;/

# Pipeline variants
NO_BYPASS := s/^    if write_register.valid & write_register.row = read_data.row then$$/    if false then/
WRITE_REGISTER_CLEARED := s/^      next_write.pending := false;$$/      next_write.pending := false; next_write.valid := false;/
RESULT_NOT_BYPASSED := s/^      next_result.data := input;$$/      next_result.data := read_data.data;/
WRITE_TO_ROW_0 := s/^      sram\[write_register.row\] := write_register.data;$$/      sram[0] := write_register.data;/
WRITE_DISTANCE_4 := s/^  WRITE_DISTANCE: 3;/  WRITE_DISTANCE: 4;/
WRITE_DISTANCE_5 := s/^  WRITE_DISTANCE: 3;/  WRITE_DISTANCE: 5;/
FIXED_PRIORITY := s/^    winner := loser;$$/    winner := 0;/
DELAY_LINE_SHORT := s/^  NO_ACCESS_STAGES: 4;/  NO_ACCESS_STAGES: 3;/
DELAY_LINE_LONG := s/^  NO_ACCESS_STAGES: 4;/  NO_ACCESS_STAGES: 5;/

.PHONY: model
model:
	@mkdir -p $(MODEL_BUILD)
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(call model_pass,stream,stream,)
	$(call model_pass,stream_window_2,stream,$(WINDOW_2))
	$(call model_pass,pipeline,pipeline,)

	$(call model_fail,stream_gap_start_kept,stream,$(GAP_START_KEPT),false loss by the sweeper)
	$(call model_fail,stream_window_error,stream,$(WINDOW_ERROR),worked example: loss ahead not reported once)
	$(call model_fail,stream_ahead_short,stream,$(AHEAD_SHORT),false duplicate)
	$(call model_fail,stream_limit_wraps,stream,$(LIMIT_WRAPS),gap reported or moved before its age wraps)
	$(call model_fail,stream_limit_short,stream,$(LIMIT_SHORT),false loss by the sweeper)
	$(call model_fail,stream_duplicate_taken,stream,$(DUPLICATE_TAKEN),accepted twice)
	$(call model_fail,stream_count_in_window,stream,$(COUNT_IN_WINDOW),loss count differs from the packets passed over)
	$(call model_fail,stream_no_final_advance,stream,$(NO_FINAL_ADVANCE),worked example: wrong expected number)
	$(call model_fail,stream_resync_expected,stream,$(RESYNC_EXPECTED),entry agrees with the packets sent)
	$(call model_fail,stream_resync_gap_open,stream,$(RESYNC_GAP_OPEN),gap open exactly when the window holds a packet)
	$(call model_fail,stream_sweep_disabled,stream,$(SWEEP_DISABLED),no packet stays open behind an accepted one)

	$(call model_fail,pipeline_no_bypass,pipeline,$(NO_BYPASS),entry differs from the reference)
	$(call model_fail,pipeline_write_register_cleared,pipeline,$(WRITE_REGISTER_CLEARED),entry differs from the reference)
	$(call model_fail,pipeline_result_not_bypassed,pipeline,$(RESULT_NOT_BYPASSED),result differs from the reference)
	$(call model_fail,pipeline_write_to_row_0,pipeline,$(WRITE_TO_ROW_0),SRAM matches the reference when nothing is in flight)
	$(call model_fail,pipeline_write_distance_4,pipeline,$(WRITE_DISTANCE_4),two SRAM accesses in one cycle)
	$(call model_fail,pipeline_write_distance_5,pipeline,$(WRITE_DISTANCE_5),more than one update in flight at a read)
	$(call model_fail,pipeline_fixed_priority,pipeline,$(FIXED_PRIORITY),oldest header waited past its bound)
	$(call model_fail,pipeline_delay_line_short,pipeline,$(DELAY_LINE_SHORT),result out of order or off its latency)
	$(call model_fail,pipeline_delay_line_long,pipeline,$(DELAY_LINE_LONG),result missing)
