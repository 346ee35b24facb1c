# four-state reset and scan shift simulations of the routed netlist, in the simulator named below

CHECK_SIM_DIR   := $(BUILD)/gate_sim
FINAL_DB        ?= $(FLOW_RESULTS)/6_final.odb
FINAL_NETLIST   := $(CHECK_SIM_DIR)/uop_cache_final.v
SCAN_RECORD     ?= $(FLOW_REPORTS)/scan_chains.txt
KIT_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_GROUPS     := AO INVBUF OA SEQ SIMPLE
GATE_MODELS     := $(CHECK_SIM_DIR)/primitives.v $(foreach group,$(CELL_GROUPS),$(CHECK_SIM_DIR)/$(group)_L.v $(CHECK_SIM_DIR)/$(group)_SL.v)
SCAN_PLUSARGS   := $(CHECK_SIM_DIR)/scan_plusargs.f

# four-state run from all-X, without cell delays and timing checks
# $(1) top module, $(2) sources, $(3) more options
poppy_check = $(POPPY) sim --timescale 1ns/1ps --top $(1) --threads 1 --build-threads $(SIM_JOBS) --seed 1 $(3) $(2)

.PHONY: reset-x reset-x-rtl reset-x-netlist scan-shift check-sim-models check-sim-bad

# The kit's models carry the RVT names, so copies renamed to the LVT and SLVT flavours of the netlist are
# made here. Their shared primitives are kept once, from the sequential file, which holds them all, twice.
check-sim-models: $(GATE_MODELS)

$(CHECK_SIM_DIR)/primitives.v:
	mkdir -p $(CHECK_SIM_DIR)
	awk '/^primitive/ {name = $$2; sub(/\(.*/, "", name); keep = !(name in seen); seen[name] = 1} \
	  /^primitive/,/^endprimitive/ {if (keep) print}' $(KIT_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v > $@

$(CHECK_SIM_DIR)/%_L.v $(CHECK_SIM_DIR)/%_SL.v:
	mkdir -p $(CHECK_SIM_DIR)
	for flavour in L SL; do \
	  awk '/^primitive/{skip=1} !skip{print} /^endprimitive/{skip=0}' $(KIT_CELL_MODELS)/asap7sc7p5t_$*_RVT_*.v | \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" > $(CHECK_SIM_DIR)/$*_$$flavour.v || exit 1; \
	done

# fill, decap and tap cells have no connections and no model, so they are left out
$(FINAL_NETLIST): $(FINAL_DB)
	mkdir -p $(CHECK_SIM_DIR)
	LAYOUT_DB=$(FINAL_DB) LAYOUT_NETLIST=$@.full $(LAYOUT_RUN) flow/common/write_netlist.tcl
	grep -vE '^ *[A-Za-z0-9_]+ +[^ ]+ +\(\);$$' $@.full > $@
	rm -f $@.full

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	@$(call poppy_check,reset_x_tb,$(RTL) $(CELL_MODELS) $(MACRO_MODELS) tests/reset_x_tb.sv)

# RESET_X_NETLIST takes another netlist of the block, such as a synthesized one
RESET_X_NETLIST ?= $(FINAL_NETLIST)

reset-x-netlist: $(RESET_X_NETLIST) $(GATE_MODELS)
	@$(call poppy_check,reset_x_tb,$(GATE_MODELS) $(MACRO_MODELS) $(RESET_X_NETLIST) tests/reset_x_tb.sv,-nospecify)

# the chains are traced in the netlist and held to the stitch record, whose lengths the shift run expects
scan-shift: $(FINAL_NETLIST) $(GATE_MODELS)
	@python3 tests/scan_chains.py $(FINAL_NETLIST) --record $(SCAN_RECORD) --plusargs $(SCAN_PLUSARGS) \
	  --report $(CHECK_SIM_DIR)/scan_chains.txt; traced=$$?; \
	$(call poppy_check,scan_shift_tb,$(GATE_MODELS) $(MACRO_MODELS) $(FINAL_NETLIST) tests/scan_shift_tb.sv,-nospecify -f $(SCAN_PLUSARGS)); \
	shifted=$$?; test $$traced -eq 0 -a $$shifted -eq 0

# each check on a broken copy of the netlist, which passes only where the check fails
check-sim-bad: $(FINAL_NETLIST) $(GATE_MODELS)
	python3 tests/cases/reset_drop.py $(FINAL_NETLIST) $(CHECK_SIM_DIR)/reset_drop.v
	! $(call poppy_check,reset_x_tb,$(GATE_MODELS) $(MACRO_MODELS) $(CHECK_SIM_DIR)/reset_drop.v tests/reset_x_tb.sv,-nospecify)
	rm -rf $(CHECK_SIM_DIR)/rtl_no_reset
	mkdir -p $(CHECK_SIM_DIR)/rtl_no_reset
	cp $(RTL) $(CHECK_SIM_DIR)/rtl_no_reset/
	sed -i -f tests/cases/lookup_unit_no_reset.sed $(CHECK_SIM_DIR)/rtl_no_reset/lookup_unit.sv
	! cmp -s rtl/lookup_unit.sv $(CHECK_SIM_DIR)/rtl_no_reset/lookup_unit.sv
	! $(call poppy_check,reset_x_tb,$(addprefix $(CHECK_SIM_DIR)/rtl_no_reset/,$(notdir $(RTL))) $(CELL_MODELS) $(MACRO_MODELS) tests/reset_x_tb.sv)
	python3 tests/cases/scan_break.py skip $(FINAL_NETLIST) $(CHECK_SIM_DIR)/scan_skip.v
	! python3 tests/scan_chains.py $(CHECK_SIM_DIR)/scan_skip.v --record $(SCAN_RECORD) --plusargs $(SCAN_PLUSARGS)
	! $(call poppy_check,scan_shift_tb,$(GATE_MODELS) $(MACRO_MODELS) $(CHECK_SIM_DIR)/scan_skip.v tests/scan_shift_tb.sv,-nospecify -f $(SCAN_PLUSARGS))
	python3 tests/cases/scan_break.py swap $(FINAL_NETLIST) $(CHECK_SIM_DIR)/scan_swap.v
	! python3 tests/scan_chains.py $(CHECK_SIM_DIR)/scan_swap.v --record $(SCAN_RECORD) --plusargs $(CHECK_SIM_DIR)/scan_swap_plusargs.f
	@echo "check-sim-bad: every broken copy failed its check"
