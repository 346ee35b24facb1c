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

# The patched routed netlist against the ECO's synthesized netlist, register by register. The patch's own
# check rests on simulation patterns, so this proof is what stands for it.
ECO_PATCH_EQUIV_DIR = $(realpath $(BUILD))/eco/equiv_patch

.PHONY: eco-patch-equiv

eco-patch-equiv: $(ECO_DIR)/patch/patched.v $(ECO_SYNTH_DIR)/uop_cache.v
	rm -rf $(ECO_PATCH_EQUIV_DIR)
	mkdir -p $(ECO_PATCH_EQUIV_DIR)/in
	$(call without_scan_out,$(ECO_SYNTH_DIR)/uop_cache.v,$(ECO_PATCH_EQUIV_DIR)/in/synth.v)
	$(call without_scan_out,$(ECO_DIR)/patch/patched.v,$(ECO_PATCH_EQUIV_DIR)/in/patch.v)
	! grep -Eq '^\s*output\b.*\bscan_out\b' $(ECO_PATCH_EQUIV_DIR)/in/synth.v $(ECO_PATCH_EQUIV_DIR)/in/patch.v
	@{ echo "input_paths:"; \
	  echo "  - ['in/synth.v']"; \
	  echo "  - ['in/patch.v']"; \
	  echo "verilog_design1_top: 'uop_cache'"; \
	  echo "verilog_design2_top: 'uop_cache'"; \
	  echo "liberty_files: [$(call quoted,$(EQUIV_LIBS))]"; \
	  echo "ignored_cells: [$(call quoted,$(EQUIV_IGNORED))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(ECO_PATCH_EQUIV_DIR)/job.yaml
	cd $(ECO_PATCH_EQUIV_DIR) && eqcheck --config job.yaml
