FLOW_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_SCRIPTS)))

export DESIGN_NAME = uop_cache
export DESIGN_NICKNAME = uop_cache
export PLATFORM = asap7

# inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/uop_cache.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/func.sdc

# libraries and cell lists from the technology set-up
TECH_VARS := $(PROJECT_ROOT)/build/tech/tech.vars.mk
ifeq ($(wildcard $(TECH_VARS)),)
$(error $(TECH_VARS) is missing, run make tech first)
endif
include $(TECH_VARS)

export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(TECH_LIB_SS)
export FAST_LIB_FILES = $(TECH_LIB_FF)
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(TECH_MACRO_LEFS)
export ADDITIONAL_LIBS = $(filter %fakeram7_64x256.lib %fakeram_256x128.lib,$(TECH_LIB_SS))
export BLOCK_RC_TCL = $(FLOW_SCRIPTS)/tech/block_rc.tcl
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/common/wire_rc.tcl
export TIEHI_CELL_AND_PORT = $(TECH_TIEHI)
export TIELO_CELL_AND_PORT = $(TECH_TIELO)
export TAP_CELL_NAME = $(TECH_TAP)
export FLOW_SCAN_EN_FREE = 1

# netlist
export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/common/sdc_check.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export MACRO_PLACE_HALO = 2.16 2.16
export TAPCELL_TCL = $(FLOW_SCRIPTS)/common/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/macro_stacks.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place.tcl

# drive and slew (uop_cache layout flow, section Drive and slew)
# Repairs keep 15% of the 100 ps slew limit in hand for the change from estimate to extraction. The hold
# delay cells are barred from every repair but hold repair, where the hooks free them, because other
# repairs took them as small buffers and left them driving long nets.
export SLEW_MARGIN = 15
export MAX_WIRE_LENGTH = 140
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/common/wire_length.tcl
export HOLD_CELLS = $(TECH_HOLD_CELLS)

# clock tree
# The stock repair after the tree is skipped, because the port budgets must be read again once the tree
# is built, and cts_finish.tcl does that before its own repair.
export CTS_BUF_LIST = $(TECH_CLOCK_BUFFERS)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/common/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_FUNC_SDC := $(SDC_FILE)
export FLOW_MACRO_HALO := $(MACRO_ROWS_HALO_X)
# Hold repair keeps 27 ps in hand, so that sign-off at FF leaves the 10 ps that the specification keeps
# for the chip's flat timing and a repeat of the flow. With 24 ps layout b33 ended the flow at +13.6 ps
# and its clean-checkout sign-off, which extracts with OpenRCX, at +9.0 ps. A repair on the routed layout was tried
# instead (b29), but its cells moved the setup of paths after global routing.
export HOLD_SLACK_MARGIN = 27

# routing
# After detailed routing the layout is extracted as sign-off extracts it, and pins within 5% of their
# slew limit are repaired (flow/common/eco_limits.tcl). Repair before routing kept 15% in hand on the
# estimate, yet three long routes of b50 read 3 to 5 ps over the limit in sign-off.
export ECO_SLEW_MARGIN = 5
export FILL_CELLS = $(TECH_FILL)
export USE_FILL = 0
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/common/global_route.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/common/final_rc.tcl
