CHECK_DIR   := $(BUILD)/flow/checks
FLOW_CONFIG ?= flow/config.mk

.PHONY: check-targets

check-targets:
	mkdir -p $(CHECK_DIR)
	SYNTH_DB=$(FLOW_RESULTS)/1_synth.odb SYNTH_AREA=$(CHECK_DIR)/synth_area.txt $(LAYOUT_RUN) scripts/synth_area.tcl
	LAYOUT_DB=$(PLACED_DB) SYNTH_AREA=$(CHECK_DIR)/synth_area.txt FLOW_CONFIG=$(FLOW_CONFIG) \
	  $(LAYOUT_RUN) scripts/check_targets.tcl
	SYNTH_DB=$(FLOW_RESULTS)/1_synth.odb $(LAYOUT_RUN) tests/cases/outline_without_macro.tcl
	! $(PYTHON) scripts/forecast_rules.py write $(RCX_RULES) tests/cases/forecast/factors_without_m7.txt $(CHECK_DIR)/bad.rules \
	  > $(CHECK_DIR)/forecast_bad.log && grep -F 'no factor for M7' $(CHECK_DIR)/forecast_bad.log

EARLY_OUT ?= $(BUILD)/signoff/early

.PHONY: early

# constraints and taps of the placed design, in every mode and corner
early: $(PLACED_DEF)
	$(SIGNOFF) run signoff/uop_cache.toml -j $(THREADS) --early $(BUILD)/flow/placed.def --out $(EARLY_OUT)
