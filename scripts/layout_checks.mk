LAYOUT_CHECK_DIR ?= $(BUILD)/layout_checks
PYTHON           ?= python3

.PHONY: layout-checks repair-cells slew-plan place-stage-timing stage-margins utilization slvt-share grt-overflow grt-overflow-bad rc-extract rc-correlation rc-calibrate rc-correlation-bad endpoint-slacks slack-correlation

# every check runs, so that one miss does not hide the others
layout-checks:
	@status=0; for check in stage-margins utilization slvt-share grt-overflow rc-correlation slack-correlation; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; done; exit $$status

# Cells that the layout added, by the step that added them, and hold cells by where they stand. This is a
# count for the flow manual, not a check.
REPAIR_REPORT ?= $(LAYOUT_CHECK_DIR)/repair_cells.txt

repair-cells:
	mkdir -p $(LAYOUT_CHECK_DIR)
	LAYOUT_DB=$(FLOW_RESULTS)/6_final.odb REPAIR_REPORT=$(REPAIR_REPORT) $(LAYOUT_RUN) scripts/repair_cells.tcl

# figures behind the slew limit, the hold cells' loads and the wire length (uop_cache layout flow, section Drive and slew)
slew-plan:
	$(PYTHON) scripts/slew_plan.py --wire-rc $(BLOCK_RC_TCL) \
	  --limit $$(sed -n 's/^set_max_transition \([0-9.]*\) .*/\1/p' $(FUNC_SDC)) \
	  --margin $$(sed -n 's/^export SLEW_MARGIN = //p' flow/config.mk) \
	  $(filter %_LVT_SS_nldm_220122.lib.gz %_LVT_SS_nldm_211120.lib.gz,$(TECH_LIB_SS))

# The flow times placement only with ideal clocks in its own report format, so the placed stage is timed
# here with the script that times the later stages.
PLACE_TIMING ?= $(LAYOUT_CHECK_DIR)/place_timing.rpt

place-stage-timing:
	mkdir -p $(LAYOUT_CHECK_DIR)
	LAYOUT_DB=$(PLACED_DB) STAGE_SDC=$(FLOW_RESULTS)/3_place.sdc STAGE=place STAGE_REPORT=$(PLACE_TIMING) $(STAGE_TIMING)

STAGE_REPORTS ?= place=$(PLACE_TIMING) cts=$(FLOW_WORK)/cts_timing.rpt \
  grt=$(FLOW_WORK)/grt_timing.rpt final=$(FLOW_WORK)/final_timing.rpt
STAGE_DATABASES ?= place=$(PLACED_DB) cts=$(FLOW_RESULTS)/4_cts.odb \
  grt=$(FLOW_RESULTS)/5_1_grt.odb final=$(FLOW_RESULTS)/6_final.odb

stage-margins: place-stage-timing
	$(PYTHON) scripts/stage_margins.py $(STAGE_REPORTS) $(addprefix --database ,$(STAGE_DATABASES))

# The specification fixes the starting utilization: the synthesized cells and macros over the core, 50%.
# It is judged here to half a point. Scan, taps, repair, the clock tree and hold buffers add to it as they
# must, so the figures after placement and at the end are reported without a bound; the router's result
# shows whether the room was enough.
UTILIZATION_TARGET ?= 50
UTILIZATION_WINDOW ?= 0.5
UTILIZATION_STAGES ?= placed=$(PLACED_DB) final=$(FLOW_RESULTS)/6_final.odb

utilization:
	mkdir -p $(LAYOUT_CHECK_DIR)
	SYNTH_DB=$(FLOW_RESULTS)/1_synth.odb SYNTH_AREA=$(LAYOUT_CHECK_DIR)/synth_area.txt $(LAYOUT_RUN) scripts/synth_area.tcl
	@status=0; \
	STAGE=start LAYOUT_DB=$(FLOW_RESULTS)/2_1_floorplan.odb SYNTH_AREA=$(LAYOUT_CHECK_DIR)/synth_area.txt \
	  TARGET=$(UTILIZATION_TARGET) BELOW=$(UTILIZATION_WINDOW) ABOVE=$(UTILIZATION_WINDOW) \
	  $(LAYOUT_RUN) scripts/utilization.tcl || status=1; \
	for stage in $(UTILIZATION_STAGES); do \
	  STAGE=$${stage%%=*} LAYOUT_DB=$${stage#*=} FILL_CELLS="$(TECH_FILL)" TAP_CELL=$(firstword $(TECH_TAP)) \
	  $(LAYOUT_RUN) scripts/utilization.tcl || status=1; done; exit $$status

SLVT_DB    ?= $(FLOW_RESULTS)/6_final.odb
SLVT_LIMIT ?= 28

slvt-share:
	LAYOUT_DB=$(SLVT_DB) FILL_CELLS="$(TECH_FILL)" TAP_CELL=$(firstword $(TECH_TAP)) LIMIT=$(SLVT_LIMIT) \
	  $(LAYOUT_RUN) scripts/slvt_share.tcl

# Global routing must end within its reserve on every gcell edge. The report is the one that the stage
# writes last, after its repairs; each entry is one edge, with the tracks that it is over. The router
# writes none when no edge is over, and the stage's hook removes old reports and leaves GRT_MARKER, so a
# missing report counts only behind a marker older than the stage's database.
GRT_CONGESTION ?= $(FLOW_REPORTS)/congestion_post_recover_power.rpt
GRT_MARKER     ?= $(FLOW_REPORTS)/congestion_reports_cleared
GRT_DB         ?= $(FLOW_RESULTS)/5_1_grt.odb

grt-overflow:
	@test -f $(GRT_MARKER) -a $(GRT_DB) -nt $(GRT_MARKER) || { echo "grt-overflow: FAIL, no global routing since $(GRT_MARKER)"; exit 1; }
	@if [ ! -f $(GRT_CONGESTION) ]; then echo "grt-overflow: PASS, no congestion report after the stage's repairs"; exit 0; fi; \
	grep -F 'bbox' $(GRT_CONGESTION) | head -5; \
	awk '/^violation type/ { edges++ } match($$0, /congestion:[0-9]+/) { tracks += substr($$0, RSTART + 11, RLENGTH - 11) } \
	  END { verdict = edges ? "FAIL" : "PASS"; printf "grt-overflow: %s, %d gcell edges over the reserve by %d tracks\n", verdict, edges, tracks; exit edges > 0 }' \
	  $(GRT_CONGESTION)

grt-overflow-bad:
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) grt-overflow GRT_CONGESTION=tests/cases/layout_checks/grt_congestion.rpt
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) grt-overflow GRT_MARKER=tests/cases/layout_checks/no_such_marker
	@echo "grt-overflow-bad: the check failed on both bad inputs"

OPENROAD  ?= openroad
RC_MODEL  ?= $(BLOCK_RC_TCL)

# RC_DIR holds a run's final_rcx.def and final_rcx.spef. By default it is this build's, extracted again
# whenever the final database is newer; pointed at another run's folder, that run is judged as it is.
RC_DIR    ?= $(LAYOUT_CHECK_DIR)

# The reference is OpenRCX in OpenROAD, as in sign-off. The layout tool's own extraction of the same DEF
# read 6.8% more capacitance on b29 (M2 20% more) and about 17 ohm a via where OpenRCX reads 1.
# the inputs of scripts/extract_rc.tcl, for every extraction of a routed DEF
RC_EXTRACT_ENV = TECH_LEF=$(TECH_LEF) OTHER_LEFS="$(TECH_CELL_LEFS) $(TECH_MACRO_LEFS)" RCX_RULES=$(RCX_RULES) VIA_RC=$(TECH_RC_TCL)

rc-extract: $(FINAL_DEF)
	mkdir -p $(LAYOUT_CHECK_DIR)
	cp $(FINAL_DEF) $(LAYOUT_CHECK_DIR)/final_rcx.def
	$(RC_EXTRACT_ENV) \
	  RC_DEF=$(LAYOUT_CHECK_DIR)/final_rcx.def RC_SPEF=$(LAYOUT_CHECK_DIR)/final_rcx.spef \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/extract_rc.tcl

$(LAYOUT_CHECK_DIR)/final_rcx.spef: $(FINAL_DEF)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) rc-extract

rc-correlation: $(RC_DIR)/final_rcx.spef
	$(PYTHON) scripts/rc_correlation.py $(RC_MODEL) $(RC_DIR)/final_rcx.def $(RC_DIR)/final_rcx.spef

# Measure the per-layer values on several routed runs and write them as the flow's values before routing.
# RC_RUNS lists folders laid out as RC_DIR, and RC_RUN names those runs in the file's header. The file is
# written only when every layer can be measured on every run, whatever the values in use.
RC_RUNS ?= $(LAYOUT_CHECK_DIR)
RC_RUN  ?= $(error name the runs that were extracted, for example RC_RUN="runs b20, b21 and b22")

rc-calibrate:
	rm -f $(BLOCK_RC_TCL).new
	$(PYTHON) scripts/rc_correlation.py $(RC_MODEL) $(foreach run,$(RC_RUNS),$(run)/final_rcx.def $(run)/final_rcx.spef) \
	  --write $(BLOCK_RC_TCL).new "$(RC_RUN)"
	test -s $(BLOCK_RC_TCL).new
	mv $(BLOCK_RC_TCL).new $(BLOCK_RC_TCL)

# The factors of the estimate's rules: OpenRCX's capacitance per um over the layout tool's, each layer
# measured as in rc-correlation on the same nets of every run in RC_RUNS. The layout tool extracts each
# run's DEF once, into final_tool.spef beside it.
forecast-calibrate:
	@for run in $(RC_RUNS); do \
	  test -s $$run/final_rcx.def -a -s $$run/final_rcx.spef || { echo "forecast-calibrate: $$run has no final_rcx.def and final_rcx.spef"; exit 1; }; \
	  test -s $$run/final_tool.spef || \
	  $(RC_EXTRACT_ENV) \
	    RC_DEF=$$run/final_rcx.def RC_SPEF=$$run/final_tool.spef $(LAYOUT_RUN) scripts/extract_rc.tcl || exit 1; \
	done
	rm -f $(FORECAST_FACTORS).new
	$(PYTHON) scripts/forecast_rules.py measure $(FORECAST_FACTORS).new "$(RC_RUN)" \
	  $(foreach run,$(RC_RUNS),$(run)/final_rcx.def $(run)/final_rcx.spef $(run)/final_tool.spef)
	mv $(FORECAST_FACTORS).new $(FORECAST_FACTORS)

RC_BAD   := $(BUILD)/rc_bad
RC_FILES  = $(RC_DIR)/final_rcx.def $(RC_DIR)/final_rcx.spef

# $(1) case, $(2) arguments of the check, $(3) message that the check must give
rc_bad_check = ! $(PYTHON) scripts/rc_correlation.py $(2) > $(RC_BAD)/$(1).log 2>&1 && grep -F '$(3)' $(RC_BAD)/$(1).log

# the check on each bad input, passing only where the check fails for that fault
rc-correlation-bad: $(RC_DIR)/final_rcx.spef
	rm -rf $(RC_BAD) && mkdir -p $(RC_BAD)
	$(call rc_bad_check,without_m5,tests/cases/layout_checks/layer_rc_without_m5.tcl $(RC_FILES),no set_layer_rc for M5)
	$(call rc_bad_check,net_missing,$(RC_MODEL) $(addprefix tests/cases/layout_checks/,two_nets.def one_net.spef),1 routed nets missing from the SPEF)
	$(PYTHON) tests/cases/rc_break.py thin M7 50 $(RC_DIR) $(RC_BAD)/thin_m7
	$(call rc_bad_check,thin_m7,$(RC_MODEL) $(addprefix $(RC_BAD)/thin_m7/,final_rcx.def final_rcx.spef),too few nets to measure)
	$(PYTHON) tests/cases/rc_break.py scatter M6 0.3 $(RC_DIR) $(RC_BAD)/scatter_m6
	$(call rc_bad_check,scatter_m6,$(RC_MODEL) $(addprefix $(RC_BAD)/scatter_m6/,final_rcx.def final_rcx.spef),halves differ)
	$(PYTHON) tests/cases/rc_break.py mixed - 1.05 $(RC_DIR) $(RC_BAD)/mixed_up
	$(call rc_bad_check,mixed_up,$(RC_MODEL) $(addprefix $(RC_BAD)/mixed_up/,final_rcx.def final_rcx.spef),fit misses the other nets)
	@echo "rc-correlation-bad: the check failed on every bad input"

ENDPOINT_SLACK = LIBERTY_SLOW="$(TECH_LIB_SS)" LAYER_RC=$(abspath flow/common/wire_rc.tcl) BLOCK_RC_TCL=$(abspath $(BLOCK_RC_TCL)) \
  GRT_ESTIMATE_TCL=$(GRT_ESTIMATE_TCL) FORECAST_RULES=$(FORECAST_RULES) $(LAYOUT_RUN) scripts/endpoint_slack.tcl
GRT_SLACKS   ?= $(LAYOUT_CHECK_DIR)/grt_slack.txt
FINAL_SLACKS ?= $(LAYOUT_CHECK_DIR)/final_slack.txt

endpoint-slacks: $(LAYOUT_CHECK_DIR)/final_rcx.spef $(FORECAST_RULES)
	mkdir -p $(LAYOUT_CHECK_DIR)
	LAYOUT_DB=$(FLOW_RESULTS)/5_1_grt.odb STAGE_SDC=$(FLOW_RESULTS)/5_1_grt.sdc SPEF= \
	  SLACK_LIST=$(GRT_SLACKS) $(ENDPOINT_SLACK)
	LAYOUT_DB=$(FLOW_RESULTS)/6_final.odb STAGE_SDC=$(FLOW_RESULTS)/6_final.sdc SPEF=$(abspath $(LAYOUT_CHECK_DIR)/final_rcx.spef) \
	  SLACK_LIST=$(FINAL_SLACKS) $(ENDPOINT_SLACK)

slack-correlation: endpoint-slacks
	$(PYTHON) scripts/slack_correlation.py $(GRT_SLACKS) $(FINAL_SLACKS)
