TECH_DIR      := $(BUILD)/tech
TECH_FLAVOURS := LVT SLVT
# per-layer wire values before routing, measured on extraction of this block (make rc-calibrate)
BLOCK_RC_TCL  := flow/tech/block_rc.tcl
# The estimate after global routing foretells extraction from the platform's rule file. The layout tool's
# extraction reads more capacitance than OpenRCX on the same routes (M2 20% more), so the estimate reads a
# copy of the rules scaled per layer by factors measured on this block (make forecast-calibrate).
RCX_RULES        ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
FORECAST_FACTORS := flow/tech/forecast_factors.txt
FORECAST_RULES   := $(abspath $(TECH_DIR))/forecast.rules
TECH_HANDOFF  := characterisation.txt dont_use.list clock_buffers.list hold_cells.list tie_cells.list tap_cells.list fill_cells.list layer_rc.tcl

.PHONY: tech tech-update

# the committed lists are the hand-off, so they must match what the kit gives
tech: $(TECH_DIR)/tech.vars.mk $(FORECAST_RULES)
	@for name in $(TECH_HANDOFF); do \
	  cmp -s $(TECH_DIR)/$$name flow/tech/lists/$$name || { echo "tech: flow/tech/lists/$$name differs from $(TECH_DIR)/$$name; review it and run make tech-update"; exit 1; }; \
	done
	@echo "tech: $(TECH_DIR) matches flow/tech/lists"

# the set-up runs again when the flavours change, or the lists would be checked against the old ones
$(TECH_DIR)/tech.vars.mk: flow/tech/generate.tcl flow/tech/tech.mk
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "tech: no ASAP7 platform in FLOW_HOME ($(FLOW_HOME)); set FLOW_HOME to the flow folder of OpenROAD-flow-scripts"; exit 1; }
	@test -d "$(PDK_ROOT)/asap7" || { echo "tech: no ASAP7 kit in PDK_ROOT ($(PDK_ROOT)); set PDK_ROOT to the folder that holds asap7"; exit 1; }
	tclsh flow/tech/generate.tcl -platform $(FLOW_HOME)/platforms/asap7 -pdk $(PDK_ROOT)/asap7 -out $(TECH_DIR) -flavours "$(TECH_FLAVOURS)"

$(FORECAST_RULES): $(RCX_RULES) $(FORECAST_FACTORS) scripts/forecast_rules.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/forecast_rules.py write $(RCX_RULES) $(FORECAST_FACTORS) $@

tech-update: $(TECH_DIR)/tech.vars.mk
	mkdir -p flow/tech/lists
	cd $(TECH_DIR) && cp $(TECH_HANDOFF) $(CURDIR)/flow/tech/lists/

-include $(TECH_DIR)/tech.vars.mk
