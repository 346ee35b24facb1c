LAYOUT_TOOL   ?= /usr/local/bin/laypnr
LAYOUT_RUN     = $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS)
FLOW_WORK     := $(abspath $(BUILD))/flow
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/uop_cache/base
FLOW_REPORTS  := $(FLOW_WORK)/reports/asap7/uop_cache/base
SYNTH_NETLIST ?= $(BUILD)/synth/uop_cache.v
FUNC_SDC      ?= $(abspath constraints/func.sdc)
SHIFT_SDC     ?= $(abspath constraints/shift.sdc)
PLACED_DB     := $(FLOW_RESULTS)/3_6_place_repair_timing.odb
PLACED_DEF    := $(FLOW_WORK)/placed.def
PLACED_NETLIST := $(FLOW_WORK)/placed.v
FINAL_DIR     := $(FLOW_WORK)/final
FINAL_DEF     := $(FINAL_DIR)/uop_cache.def
FINAL_GDS     := $(FINAL_DIR)/uop_cache.gds

-include $(BUILD)/tech/tech.vars.mk

# The tree's skew is bounded, because without a bound the repair after the tree spends skew on timing,
# which moved port registers up to 36 ps off the mean arrival that the port budgets count from.
CTS_ARGS = -buf_list {$(TECH_CLOCK_BUFFERS)} -max_skew 40

# The hold delay cells are barred from every step, and the flow's hooks free them for hold repair alone.
FLOW_DONT_USE = $(TECH_DONT_USE) $(TECH_HOLD_CELLS)

# the estimate after global routing, in the flow and in the stage and correlation checks
GRT_ESTIMATE_TCL := $(abspath tools/grt_estimate.tcl)

FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(FUNC_SDC) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" CTS_ARGS="$(CTS_ARGS)" GRT_ESTIMATE_TCL=$(GRT_ESTIMATE_TCL) FORECAST_RULES=$(FORECAST_RULES) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place place-def place-netlist equiv-placed place-timing

# every stage runs again, since the stages' own rules see no change of scripts or settings, and the
# netlist and constraints go in under the names of the flow's own synthesis, which is skipped
floorplan: $(SYNTH_NETLIST) $(FUNC_SDC)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_*
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	@$(FLOW_MAKE) clean_floorplan clean_place
	@echo "floorplan: $(SYNTH_NETLIST) with $(FUNC_SDC)"
	@$(FLOW_MAKE) floorplan
	LAYOUT_DB=$(FLOW_RESULTS)/2_floorplan.odb LAYOUT_DEF=$(FLOW_RESULTS)/2_floorplan.def $(LAYOUT_RUN) flow/common/write_def.tcl

# The flow's own repair after placement is replaced by flow/common/place_repair.tcl, which repairs setup alone.
place: floorplan
	@$(FLOW_MAKE) place
	LIBERTY_FILES="$(TECH_LIB_SS)" LAYOUT_DB=$(FLOW_RESULTS)/3_5_place_dp.odb STAGE_SDC=$(FLOW_RESULTS)/3_place.sdc \
	  LAYER_RC=$(abspath flow/common/wire_rc.tcl) BLOCK_RC_TCL=$(abspath $(BLOCK_RC_TCL)) LAYOUT_OUT=$(PLACED_DB) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  $(LAYOUT_RUN) flow/common/place_repair.tcl
	for stage in 3_3_place_gp 3_4_place_resized 3_place 3_6_place_repair_timing; do \
	  LAYOUT_DB=$(FLOW_RESULTS)/$$stage.odb LAYOUT_DEF=$(FLOW_RESULTS)/$$stage.def $(LAYOUT_RUN) flow/common/write_def.tcl || exit 1; \
	done
	LAYOUT_DB=$(PLACED_DB) LAYOUT_DEF=$(PLACED_DEF) $(LAYOUT_RUN) flow/common/write_def.tcl
	LAYOUT_DB=$(PLACED_DB) LAYOUT_NETLIST=$(PLACED_NETLIST) $(LAYOUT_RUN) flow/common/write_netlist.tcl

place-def: $(PLACED_DEF)
place-netlist: $(PLACED_NETLIST)

$(PLACED_DEF): $(PLACED_DB)
	LAYOUT_DB=$(PLACED_DB) LAYOUT_DEF=$@ $(LAYOUT_RUN) flow/common/write_def.tcl

# scan flip-flops and chains as placed, for the equivalence proof
$(PLACED_NETLIST): $(PLACED_DB)
	LAYOUT_DB=$(PLACED_DB) LAYOUT_NETLIST=$@ $(LAYOUT_RUN) flow/common/write_netlist.tcl

equiv-placed: $(PLACED_NETLIST)
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_DIR=$(realpath $(BUILD))/equiv_placed

place-timing:
	LIBERTY_FILES="$(TECH_LIB_SS)" LAYOUT_DB=$(PLACED_DB) LAYER_RC=$(abspath $(BLOCK_RC_TCL)) TIMING_MODE=func \
	  TIMING_SDC=$(FUNC_SDC) TIMING_REPORT=$(FLOW_WORK)/placed_func.rpt $(LAYOUT_RUN) flow/common/report_timing.tcl
	LIBERTY_FILES="$(TECH_LIB_SS)" LAYOUT_DB=$(PLACED_DB) LAYER_RC=$(abspath $(BLOCK_RC_TCL)) TIMING_MODE=shift \
	  TIMING_SDC=$(SHIFT_SDC) TIMING_REPORT=$(FLOW_WORK)/placed_shift.rpt $(LAYOUT_RUN) flow/common/report_timing.tcl
	head -3 $(FLOW_WORK)/placed_func.rpt $(FLOW_WORK)/placed_shift.rpt

.PHONY: layout cts grt route route-eco route-check final clock-report

STAGE_TIMING = LIBERTY_SLOW="$(TECH_LIB_SS)" LIBERTY_FAST="$(TECH_LIB_FF)" LAYER_RC=$(abspath flow/common/wire_rc.tcl) \
  BLOCK_RC_TCL=$(abspath $(BLOCK_RC_TCL)) GRT_ESTIMATE_TCL=$(GRT_ESTIMATE_TCL) \
  FORECAST_RULES=$(FORECAST_RULES) $(LAYOUT_RUN) scripts/stage_timing.tcl
CLOCK_DB         ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_PARASITICS ?= placement
CLOCK_SPEF       ?=
CLOCK_SDC        ?= $(FUNC_SDC)
CLOCK_REPORT     ?= $(FLOW_WORK)/clock_report.txt

# the whole layout from the synthesized netlist to the routed DEF and GDS
layout:
	@for stage in place cts grt route final; do $(MAKE) --no-print-directory $$stage || exit 1; done

# Each stage starts from the database that the stage before it saved, so that a change is run again from
# the stage that it touches. The flow's tree step reads 3_place.odb, the placement before its timing repair.
cts:
	cp $(PLACED_DB) $(FLOW_RESULTS)/3_place.odb
	@$(FLOW_MAKE) do-cts
	LAYOUT_DB=$(FLOW_RESULTS)/4_cts.odb STAGE_SDC=$(FLOW_RESULTS)/4_cts.sdc STAGE=cts \
	  STAGE_REPORT=$(FLOW_WORK)/cts_timing.rpt $(STAGE_TIMING)
	@$(MAKE) --no-print-directory clock-report

clock-report:
	LIBERTY_SLOW="$(TECH_LIB_SS)" LIBERTY_FAST="$(TECH_LIB_FF)" LAYOUT_DB=$(CLOCK_DB) CLOCK_SDC=$(CLOCK_SDC) \
	  LAYER_RC=$(abspath flow/common/wire_rc.tcl) BLOCK_RC_TCL=$(abspath $(BLOCK_RC_TCL)) CLOCK_PARASITICS=$(CLOCK_PARASITICS) \
	  CLOCK_SPEF="$(CLOCK_SPEF)" CLOCK_REPORT=$(CLOCK_REPORT) $(LAYOUT_RUN) scripts/clock_report.tcl

grt: $(FORECAST_RULES)
	@$(FLOW_MAKE) do-5_1_grt
	LAYOUT_DB=$(FLOW_RESULTS)/5_1_grt.odb STAGE_SDC=$(FLOW_RESULTS)/5_1_grt.sdc STAGE=grt \
	  STAGE_REPORT=$(FLOW_WORK)/grt_timing.rpt $(STAGE_TIMING)

ROUTE_DRC ?= $(FLOW_REPORTS)/5_route_drc.rpt
ROUTE_ECO_DIR := $(FLOW_WORK)/eco
ECO_DRC   ?= $(FLOW_REPORTS)/5_route_eco_drc.rpt
ECO_SLEW_MARGIN := $(shell sed -n 's/^export ECO_SLEW_MARGIN = //p' flow/config.mk)

route:
	@$(FLOW_MAKE) do-5_2_route
	@$(MAKE) --no-print-directory route-eco
	@$(FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc
	@$(MAKE) --no-print-directory route-check

# limits on the routed layout as sign-off extracts it, repaired before the rows are filled
route-eco:
	@test -n "$(ECO_SLEW_MARGIN)" || { echo "route-eco: no ECO_SLEW_MARGIN in flow/config.mk"; exit 1; }
	mkdir -p $(ROUTE_ECO_DIR)
	cp $(FLOW_RESULTS)/5_2_route.odb $(ROUTE_ECO_DIR)/routed.odb
	LAYOUT_DB=$(ROUTE_ECO_DIR)/routed.odb LAYOUT_DEF=$(ROUTE_ECO_DIR)/routed.def $(LAYOUT_RUN) flow/common/write_def.tcl
	$(RC_EXTRACT_ENV) RC_DEF=$(ROUTE_ECO_DIR)/routed.def RC_SPEF=$(ROUTE_ECO_DIR)/routed_rcx.spef \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/extract_rc.tcl
	LIBERTY_FILES="$(TECH_LIB_SS)" LAYOUT_DB=$(ROUTE_ECO_DIR)/routed.odb STAGE_SDC=$(FLOW_RESULTS)/5_1_grt.sdc \
	  LAYER_RC=$(abspath flow/common/wire_rc.tcl) BLOCK_RC_TCL=$(abspath $(BLOCK_RC_TCL)) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  SPEF=$(ROUTE_ECO_DIR)/routed_rcx.spef FLOW_FUNC_SDC=$(FUNC_SDC) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_DRC=$(ECO_DRC) \
	  LAYOUT_OUT=$(FLOW_RESULTS)/5_2_route.odb $(LAYOUT_RUN) flow/common/eco_limits.tcl

# the router ends without an error when violations are left, so its reports are read here
route-check:
	@for report in $(ROUTE_DRC) $(ECO_DRC); do \
	  test -f $$report || { echo "route: no router report $$report"; exit 1; }; \
	  count=$$(grep -c '^violation type' $$report); echo "route: $$count violations in $$report"; test "$$count" -eq 0 || exit 1; \
	done

final:
	@$(FLOW_MAKE) do-finish do-gds
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS)
	LAYOUT_DB=$(FLOW_RESULTS)/6_final.odb STAGE_SDC=$(FLOW_RESULTS)/6_final.sdc STAGE=final SPEF=$(FLOW_RESULTS)/6_final.spef \
	  STAGE_REPORT=$(FLOW_WORK)/final_timing.rpt $(STAGE_TIMING)
