SYNTH_DIR     := $(BUILD)/synth
SYNTH_SDC     := constraints/func.sdc
SYNTH_THREADS := 4

.PHONY: synth FORCE
FORCE:
synth: $(SYNTH_DIR)/uop_cache.v
	@cat $(SYNTH_DIR)/counts.txt

# rebuild when the depth or the file list changes
$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(SYNTH_DIR)
	@echo "QUEUE_DEPTH=$(QUEUE_DEPTH) $(RTL)" | cmp -s - $@ || echo "QUEUE_DEPTH=$(QUEUE_DEPTH) $(RTL)" > $@

$(SYNTH_DIR)/uop_cache.v: $(RTL) $(SYNTH_SDC) tools/synth.tcl $(SYNTH_DIR)/settings.txt $(BUILD)/tech/tech.vars.mk $(BLOCK_RC_TCL)
	rm -rf $@ $(SYNTH_DIR)/stages
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl -top uop_cache -rtl "$(RTL)" -depth $(QUEUE_DEPTH) \
	  -threads $(SYNTH_THREADS) -tech $(BUILD)/tech -rc $(BLOCK_RC_TCL) -sdc $(SYNTH_SDC) -out $(SYNTH_DIR) -netlist $@.new \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@if grep -n "SDC-002" $(SYNTH_DIR)/synth.log; then echo "synth: a constraint failed in gatesyn"; exit 1; fi
	@grep "FLOW-040" $(SYNTH_DIR)/synth.log
	mv $@.new $@
