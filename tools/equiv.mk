EQUIV_NETLIST  ?= $(BUILD)/synth/uop_cache.v
EQUIV_HINTS    ?= $(BUILD)/synth/stages
EQUIV_BUDGET_S ?= 3600
EQUIV_THREADS  := 4
# dont_care lets an x of the RTL take any value; use it only where a proof fails on such a value
EQUIV_GOLDEN_X ?= free
EQUIV_DIR       = $(realpath $(BUILD))/equiv
EQUIV_LIBS      = $(shell grep -v '^\#' $(BUILD)/tech/liberty_ss.list)
EQUIV_IGNORED   = $(shell grep -hv '^\#' flow/tech/lists/tap_cells.list flow/tech/lists/fill_cells.list)

comma := ,
quoted = $(subst $(eval) ,$(comma) ,$(foreach word,$(1),'$(word)'))

.PHONY: equiv

# a netlist copy whose scan outputs are wires, since both sides are compared in functional mode
without_scan_out = perl -0pe 's/(module\s+uop_cache\s*\([^;]*?)\bscan_out\s*,\s*/$$1/s or s/(module\s+uop_cache\s*\([^;]*?),\s*scan_out\s*\)/$$1)/s; s/\boutput(\s*\[15:0\]\s*scan_out\s*;)/wire$$1/' $(1) > $(2)

# eqcheck refuses links and inputs in its own folder, so it runs in the real folder with the inputs below it
equiv: $(EQUIV_NETLIST) $(BUILD)/tech/tech.vars.mk
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top uop_cache -G QUEUE_DEPTH=$(QUEUE_DEPTH) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL)
	$(call without_scan_out,$(EQUIV_NETLIST),$(EQUIV_DIR)/in/net.v)
	@if grep -Eq '^\s*output\b.*\bscan_out\b' $(EQUIV_DIR)/in/net.v; then echo "equiv: scan_out is still an output of the netlist copy"; exit 1; fi
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints
	@if grep -E '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.found; then \
	  echo "equiv: the reference holds open values; golden_x is $(EQUIV_GOLDEN_X)"; \
	fi
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'uop_cache'"; \
	  echo "verilog_design2_top: 'uop_cache'"; \
	  echo "liberty_files: [$(call quoted,$(EQUIV_LIBS))]"; \
	  echo "ignored_cells: [$(call quoted,$(EQUIV_IGNORED))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(EQUIV_GOLDEN_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml
