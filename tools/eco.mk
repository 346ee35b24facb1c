# synthesis of the invalidation ECO's RTL, with the release's script and settings
ECO_SYNTH_DIR := $(BUILD)/eco/synth
ECO_RTL        = $(addprefix $(ECO_SRC)/,$(RTL))

.PHONY: eco-synth eco-equiv

eco-synth: $(ECO_SYNTH_DIR)/uop_cache.v
	@cat $(ECO_SYNTH_DIR)/counts.txt

$(ECO_SYNTH_DIR)/uop_cache.v: $(ECO_SRC)/applied $(SYNTH_SDC) tools/synth.tcl $(BUILD)/tech/tech.vars.mk $(BLOCK_RC_TCL)
	rm -rf $@ $(ECO_SYNTH_DIR)/stages
	mkdir -p $(ECO_SYNTH_DIR)
	gatesyn --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl -top uop_cache -rtl "$(ECO_RTL)" -depth $(QUEUE_DEPTH) \
	  -threads $(SYNTH_THREADS) -tech $(BUILD)/tech -rc $(BLOCK_RC_TCL) -sdc $(SYNTH_SDC) -out $(ECO_SYNTH_DIR) -netlist $@.new \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@if grep -n "SDC-002" $(ECO_SYNTH_DIR)/synth.log; then echo "eco-synth: a constraint failed in gatesyn"; exit 1; fi
	@grep "FLOW-040" $(ECO_SYNTH_DIR)/synth.log
	mv $@.new $@

# the ECO's synthesized netlist against its RTL
eco-equiv: $(ECO_SYNTH_DIR)/uop_cache.v
	@$(MAKE) --no-print-directory equiv RTL="$(ECO_RTL)" EQUIV_NETLIST=$(ECO_SYNTH_DIR)/uop_cache.v \
	  EQUIV_HINTS=$(ECO_SYNTH_DIR)/stages EQUIV_DIR=$(realpath $(BUILD))/eco/equiv_synth
