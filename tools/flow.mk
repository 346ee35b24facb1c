LAYOUT_TOOL   ?= /usr/local/bin/laypnr
LAYOUT_RUN     = $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS)
PICTURE_TOOL  ?= openroad
FLOW_WORK     := $(abspath $(BUILD))/flow
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/uop_cache/base
FLOW_REPORTS  := $(FLOW_WORK)/reports/asap7/uop_cache/base
SYNTH_NETLIST ?= $(BUILD)/synth/uop_cache.v
FUNC_SDC      ?= $(abspath constraints/func.sdc)
SHIFT_SDC     ?= $(abspath constraints/shift.sdc)
PLACED_DB     := $(FLOW_RESULTS)/3_6_place_repair_timing.odb
PLACED_DEF    := $(FLOW_WORK)/placed.def
PLACED_NETLIST := $(FLOW_WORK)/placed.v

-include $(BUILD)/tech/tech.vars.mk

FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(FUNC_SDC) \
  DONT_USE_CELLS="$(TECH_DONT_USE)" \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place place-def place-netlist equiv-placed place-timing place-picture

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
	LAYOUT_DB=$(FLOW_RESULTS)/2_floorplan.odb LAYOUT_DEF=$(FLOW_RESULTS)/2_floorplan.def $(LAYOUT_RUN) flow/write_def.tcl

place: floorplan
	@$(FLOW_MAKE) place place_repair_timing
	for stage in 3_3_place_gp 3_4_place_resized 3_place 3_6_place_repair_timing; do \
	  LAYOUT_DB=$(FLOW_RESULTS)/$$stage.odb LAYOUT_DEF=$(FLOW_RESULTS)/$$stage.def $(LAYOUT_RUN) flow/write_def.tcl || exit 1; \
	done
	LAYOUT_DB=$(PLACED_DB) LAYOUT_DEF=$(PLACED_DEF) $(LAYOUT_RUN) flow/write_def.tcl
	LAYOUT_DB=$(PLACED_DB) LAYOUT_NETLIST=$(PLACED_NETLIST) $(LAYOUT_RUN) flow/write_netlist.tcl

place-def: $(PLACED_DEF)
place-netlist: $(PLACED_NETLIST)

$(PLACED_DEF): $(PLACED_DB)
	LAYOUT_DB=$(PLACED_DB) LAYOUT_DEF=$@ $(LAYOUT_RUN) flow/write_def.tcl

# scan flip-flops and chains as placed, for the equivalence proof
$(PLACED_NETLIST): $(PLACED_DB)
	LAYOUT_DB=$(PLACED_DB) LAYOUT_NETLIST=$@ $(LAYOUT_RUN) flow/write_netlist.tcl

equiv-placed: $(PLACED_NETLIST)
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_DIR=$(realpath $(BUILD))/equiv_placed

place-timing:
	LIBERTY_FILES="$(TECH_LIB_SS)" LAYOUT_DB=$(PLACED_DB) LAYER_RC=$(TECH_RC_TCL) TIMING_MODE=func \
	  TIMING_SDC=$(FUNC_SDC) TIMING_REPORT=$(FLOW_WORK)/placed_func.rpt $(LAYOUT_RUN) flow/report_timing.tcl
	LIBERTY_FILES="$(TECH_LIB_SS)" LAYOUT_DB=$(PLACED_DB) LAYER_RC=$(TECH_RC_TCL) TIMING_MODE=shift \
	  TIMING_SDC=$(SHIFT_SDC) TIMING_REPORT=$(FLOW_WORK)/placed_shift.rpt $(LAYOUT_RUN) flow/report_timing.tcl
	head -3 $(FLOW_WORK)/placed_func.rpt $(FLOW_WORK)/placed_shift.rpt

place-picture: place-def
	LEF_FILES="$(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS)" LAYOUT_DEF=$(PLACED_DEF) \
	  PICTURE=$(FLOW_WORK)/placed.png QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_splash flow/picture.tcl
