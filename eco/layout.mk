# layout of the invalidation ECO: the functional patch applied to the released routed database
ECO_PATCH       ?= $(ECO_DIR)/patch/patch.json
ECO_LAYOUT      := $(ECO_DIR)/layout
ECO_FINAL       := $(ECO_DIR)/final
ECO_VARIANT     := eco
ECO_RESULTS     := $(FLOW_WORK)/results/asap7/uop_cache/$(ECO_VARIANT)
ECO_ROUTE_DRC   := $(ECO_LAYOUT)/route_drc.rpt
ECO_LIMITS_DRC  := $(ECO_LAYOUT)/limits_drc.rpt
RELEASED_DB     := $(FLOW_RESULTS)/6_final.odb
RELEASED_SDC    := $(FLOW_RESULTS)/5_route.sdc
RELEASED_CHAINS := $(FLOW_REPORTS)/scan_chains.txt

# the release's own settings, read where the flow keeps them
flow_setting      = $(shell sed -n 's/^export $(1) *?*= *//p' $(2))
ECO_SETUP_MARGIN := $(shell sed -n 's/^set ::env(SETUP_SLACK_MARGIN) //p' flow/common/global_route.tcl)
# The new nets run through rows that the release had filled, and the router takes them and the released
# wires that it moves round longer ways than global routing did. In eco-02f the worst path read 35 ps
# worse once extracted than on the estimate after repair, and the path from pred_flush into the cleared-set
# register 59 ps worse, so the ECO's repair aims at twice the flow's margin.
ECO_REPAIR_MARGIN ?= $(shell echo $$(( 2 * $(ECO_SETUP_MARGIN) )))
ECO_HOLD_MARGIN  := $(call flow_setting,HOLD_SLACK_MARGIN,flow/config.mk)
ECO_REPAIR_SLEW  := $(call flow_setting,SLEW_MARGIN,flow/config.mk)
ECO_SIGNAL_LAYERS := $(call flow_setting,MIN_ROUTING_LAYER,flow/config.mk)-$(call flow_setting,MAX_ROUTING_LAYER,flow/config.mk)
ECO_CLOCK_LAYERS := $(call flow_setting,MIN_CLK_ROUTING_LAYER,$(FLOW_HOME)/platforms/asap7/config.mk)-$(call flow_setting,MAX_ROUTING_LAYER,flow/config.mk)

# passes of the new cells' placement at the mean of their nets, before legalisation, and the added
# weight of a net on the path that misses setup by most
ECO_PLACE_PASSES ?= 40
ECO_PLACE_WEIGHT ?= 8

ECO_SESSION = ECO_PLACE_PASSES=$(ECO_PLACE_PASSES) SIGNAL_LAYERS=$(ECO_SIGNAL_LAYERS) CLOCK_LAYERS=$(ECO_CLOCK_LAYERS) \
  FLOW_GRT_HOOK=$(abspath flow/common/global_route.tcl) ECO_SNAPSHOT=$(ECO_LAYOUT)/released.txt

# mode func at the slow and fast corners, the first line added to the stage's report
# $(1) stage, $(2) database, $(3) global_route or a SPEF file
eco_timing = LIBERTY_SLOW="$(TECH_LIB_SS)" LIBERTY_FAST="$(TECH_LIB_FF)" LAYOUT_DB=$(2) TIMING_SDC=$(RELEASED_SDC) \
  LAYER_RC=$(abspath flow/common/wire_rc.tcl) BLOCK_RC_TCL=$(abspath $(BLOCK_RC_TCL)) GRT_ESTIMATE_TCL=$(GRT_ESTIMATE_TCL) \
  FORECAST_RULES=$(FORECAST_RULES) PARASITICS=$(3) STAGE=$(1) TIMING_REPORT=$(ECO_LAYOUT)/$(1)_timing.rpt \
  $(LAYOUT_RUN) flow/eco/timing.tcl && head -1 $(ECO_LAYOUT)/$(1)_timing.rpt >> $(ECO_LAYOUT)/$(1).txt

.PHONY: eco-layout eco-edit eco-repair eco-route eco-limits eco-route-check eco-final eco-routed-timing eco-scan-shift \
  eco-release-timing eco-layout-bad

# every step from the released database to the checked GDS, each step from the one before it
eco-layout:
	@for step in eco-edit eco-repair eco-route eco-limits eco-final eco-routed-timing eco-scan-shift eco-release-timing; do \
	  $(MAKE) --no-print-directory $$step || exit 1; \
	done
	@cat $(ECO_LAYOUT)/edit.txt $(ECO_LAYOUT)/repair.txt $(ECO_LAYOUT)/route.txt

eco-edit:
	@test -f $(ECO_PATCH) || { echo "eco-edit: no patch $(ECO_PATCH)"; exit 1; }
	mkdir -p $(ECO_LAYOUT)
	rm -f $(ECO_LAYOUT)/*.txt $(ECO_LAYOUT)/*.odb
	$(PYTHON) flow/eco/patch_list.py $(ECO_PATCH) $(ECO_LAYOUT)/patch.tcl
	LIBERTY_SLOW="$(TECH_LIB_SS)" STAGE_SDC=$(RELEASED_SDC) LAYER_RC=$(abspath flow/common/wire_rc.tcl) \
	  BLOCK_RC_TCL=$(abspath $(BLOCK_RC_TCL)) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) ECO_PLACE_WEIGHT=$(ECO_PLACE_WEIGHT) \
	  LAYOUT_DB=$(RELEASED_DB) PATCH_LIST=$(ECO_LAYOUT)/patch.tcl SCAN_RECORD=$(RELEASED_CHAINS) \
	  ECO_CHAINS=$(ECO_LAYOUT)/scan_chains.txt ECO_REPORT=$(ECO_LAYOUT)/edit.txt LAYOUT_OUT=$(ECO_LAYOUT)/edit.odb \
	  $(ECO_SESSION) $(LAYOUT_RUN) flow/eco/edit.tcl
	$(call eco_timing,edit,$(ECO_LAYOUT)/edit.odb,global_route)

# Room that the useful skew leaves under sign-off's window for registers on port paths, for the route and
# the extraction to come. On the routed layout of eco-04 OpenRCX put the latest of them 69.1 ps after the
# mean, where sign-off read 63.3 ps.
ECO_SKEW_MARGIN ?= 15

eco-repair:
	@test -n "$(ECO_SETUP_MARGIN)" -a -n "$(ECO_HOLD_MARGIN)" -a -n "$(ECO_REPAIR_SLEW)" || { echo "eco-repair: a repair setting of the flow was not found"; exit 1; }
	LIBERTY_SLOW="$(TECH_LIB_SS)" LIBERTY_FAST="$(TECH_LIB_FF)" LAYOUT_DB=$(ECO_LAYOUT)/edit.odb STAGE_SDC=$(RELEASED_SDC) \
	  LAYER_RC=$(abspath flow/common/wire_rc.tcl) BLOCK_RC_TCL=$(abspath $(BLOCK_RC_TCL)) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  HOLD_CELLS="$(TECH_HOLD_CELLS)" GRT_ESTIMATE_TCL=$(GRT_ESTIMATE_TCL) FORECAST_RULES=$(FORECAST_RULES) \
	  SETUP_SLACK_MARGIN=$(ECO_REPAIR_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) SLEW_MARGIN=$(ECO_REPAIR_SLEW) \
	  ECO_SKEW_MARGIN=$(ECO_SKEW_MARGIN) ECO_REPORT=$(ECO_LAYOUT)/repair.txt LAYOUT_OUT=$(ECO_LAYOUT)/repair.odb $(ECO_SESSION) $(LAYOUT_RUN) flow/eco/repair.tcl
	$(call eco_timing,repair,$(ECO_LAYOUT)/repair.odb,global_route)

# The router stops after ECO_ROUTE_TIME seconds a pass, with violations left for the next pass or the check.
ECO_ROUTE_TIME ?= 1800

# The changed nets are routed again, and the routed layout is extracted as sign-off extracts it.
eco-route:
	rm -f $(ECO_LAYOUT)/route*.txt $(ECO_LAYOUT)/routed* $(ECO_LAYOUT)/limits*
	LAYOUT_DB=$(ECO_LAYOUT)/repair.odb ECO_DRC=$(ECO_ROUTE_DRC) ROUTE_TIME_LIMIT=$(ECO_ROUTE_TIME) ECO_REPORT=$(ECO_LAYOUT)/route.txt \
	  LAYOUT_OUT=$(ECO_LAYOUT)/routed.odb $(ECO_SESSION) $(LAYOUT_RUN) flow/eco/route.tcl
	LAYOUT_DB=$(ECO_LAYOUT)/routed.odb LAYOUT_DEF=$(ECO_LAYOUT)/routed.def $(LAYOUT_RUN) flow/common/write_def.tcl
	$(RC_EXTRACT_ENV) RC_DEF=$(ECO_LAYOUT)/routed.def RC_SPEF=$(ECO_LAYOUT)/routed_rcx.spef \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/extract_rc.tcl

# Slew and load limits are repaired on those parasitics, with the released cells held, and the layout
# is extracted again after each round, since the nets that a round routes anew can raise the slew on
# their neighbours. In eco-02f one round left two pins 13 and 23 ps over the limit, and in eco-04 the
# router took the net of the third round's buffer 109 um round a gap of 18 um, to 122 ps at its load, so
# the rounds go on while a pin is over the limit itself. The rows are then filled, and the result goes
# into the results of a flow variant of its own under the name of the flow's routed stage, so that the
# flow's own finishing and GDS steps run on it.
ECO_LIMIT_ROUNDS ?= 6

eco-limits:
	rm -f $(ECO_LAYOUT)/limits*
	sed -i '/^route limits/d; /^fill:/d; /^route: func/d' $(ECO_LAYOUT)/route.txt
	cp $(ECO_LAYOUT)/routed.odb $(ECO_LAYOUT)/limits.odb
	cp $(ECO_LAYOUT)/routed_rcx.spef $(ECO_LAYOUT)/limits_rcx.spef
	for round in $$(seq $(ECO_LIMIT_ROUNDS)); do \
	  LIBERTY_FILES="$(TECH_LIB_SS)" LAYOUT_DB=$(ECO_LAYOUT)/limits.odb STAGE_SDC=$(RELEASED_SDC) \
	    LAYER_RC=$(abspath flow/common/wire_rc.tcl) BLOCK_RC_TCL=$(abspath $(BLOCK_RC_TCL)) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    SPEF=$(ECO_LAYOUT)/limits_rcx.spef FLOW_FUNC_SDC=$(FUNC_SDC) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_LIMIT_ROUND=$$round ECO_DRC=$(ECO_LIMITS_DRC) \
	    SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) \
	    LAYOUT_OUT=$(ECO_LAYOUT)/limits.odb $(ECO_SESSION) $(LAYOUT_RUN) flow/eco/limits.tcl > $(ECO_LAYOUT)/limits.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/limits.log; exit 1; }; \
	  grep '^eco limits:' $(ECO_LAYOUT)/limits.log | sed "s/^eco limits:/route limits, round $$round:/" >> $(ECO_LAYOUT)/route.txt; \
	  ! grep -qE '^eco limits: (0 pins|0 cells placed|no pin over)' $(ECO_LAYOUT)/limits.log || break; \
	  LAYOUT_DB=$(ECO_LAYOUT)/limits.odb LAYOUT_DEF=$(ECO_LAYOUT)/limits.def $(LAYOUT_RUN) flow/common/write_def.tcl || exit 1; \
	  $(RC_EXTRACT_ENV) RC_DEF=$(ECO_LAYOUT)/limits.def RC_SPEF=$(ECO_LAYOUT)/limits_rcx.spef \
	    $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/extract_rc.tcl || exit 1; \
	done
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/*
	LAYOUT_DB=$(ECO_LAYOUT)/limits.odb FILL_CELLS="$(TECH_FILL)" ECO_REPORT=$(ECO_LAYOUT)/route.txt \
	  LAYOUT_OUT=$(ECO_RESULTS)/5_route.odb $(ECO_SESSION) $(LAYOUT_RUN) flow/eco/fill.tcl
	cp $(RELEASED_SDC) $(ECO_RESULTS)/5_route.sdc
	@$(MAKE) --no-print-directory eco-route-check

# the router ends without an error when violations are left, so its reports are read here
eco-route-check:
	@for report in $(ECO_ROUTE_DRC) $(ECO_LIMITS_DRC); do \
	  test -f $$report || { echo "eco-route: no router report $$report"; exit 1; }; \
	  count=$$(grep -c '^violation type' $$report); echo "eco-route: $$count router violations in $$report"; \
	  test "$$count" -eq 0 || exit 1; \
	done

eco-final:
	@$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-finish do-gds
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/uop_cache.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/uop_cache.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/uop_cache.v

# the routed layout as sign-off extracts it
eco-routed-timing:
	$(RC_EXTRACT_ENV) RC_DEF=$(ECO_FINAL)/uop_cache.def RC_SPEF=$(ECO_LAYOUT)/final_rcx.spef \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/extract_rc.tcl
	$(call eco_timing,route,$(ECO_RESULTS)/6_final.odb,$(ECO_LAYOUT)/final_rcx.spef)

# the chain check and the shift simulation on the ECO's routed netlist and chain record
eco-scan-shift:
	@$(MAKE) --no-print-directory scan-shift FINAL_DB=$(ECO_RESULTS)/6_final.odb SCAN_RECORD=$(ECO_LAYOUT)/scan_chains.txt \
	  CHECK_SIM_DIR=$(ECO_DIR)/gate_sim

# the released layout timed as each stage above times the ECO's
eco-release-timing: $(ECO_LAYOUT)/release_rcx.spef
	rm -f $(ECO_LAYOUT)/release_*.txt
	$(call eco_timing,release_global_route,$(RELEASED_DB),global_route)
	$(call eco_timing,release_extracted,$(RELEASED_DB),$(ECO_LAYOUT)/release_rcx.spef)
	@cat $(ECO_LAYOUT)/release_*.txt

$(ECO_LAYOUT)/release_rcx.spef: $(FINAL_DEF)
	mkdir -p $(ECO_LAYOUT)
	$(RC_EXTRACT_ENV) RC_DEF=$(FINAL_DEF) RC_SPEF=$@ $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/extract_rc.tcl

# The stage's own checks on bad inputs: each patch of tests/cases/eco_layout_bad must stop the edit with
# the message that it names, and a router report with a violation must fail the route check.
ECO_BAD_DIR := $(ECO_DIR)/bad

eco-layout-bad:
	mkdir -p $(ECO_BAD_DIR)
	@for patch in tests/cases/eco_layout_bad/*.json; do \
	  name=$$(basename $$patch .json); log=$(ECO_BAD_DIR)/$$name.log; \
	  expected=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["expected_error"])' $$patch); \
	  { $(PYTHON) flow/eco/patch_list.py $$patch $(ECO_BAD_DIR)/$$name.tcl && \
	    LAYOUT_DB=$(RELEASED_DB) PATCH_LIST=$(ECO_BAD_DIR)/$$name.tcl SCAN_RECORD=$(RELEASED_CHAINS) \
	    ECO_CHAINS=$(ECO_BAD_DIR)/scan_chains.txt ECO_REPORT=$(ECO_BAD_DIR)/edit.txt LAYOUT_OUT=$(ECO_BAD_DIR)/edit.odb \
	    $(ECO_SESSION) ECO_SNAPSHOT=$(ECO_BAD_DIR)/released.txt $(LAYOUT_RUN) flow/eco/edit.tcl; } > $$log 2>&1 \
	    && { echo "eco-layout-bad: $$name passed the edit"; exit 1; }; \
	  grep -qF -- "$$expected" $$log || { echo "eco-layout-bad: $$name failed without \"$$expected\""; tail -5 $$log; exit 1; }; \
	  echo "eco-layout-bad: $$name stopped the edit: $$expected"; \
	done
	! $(MAKE) --no-print-directory eco-route-check ECO_ROUTE_DRC=tests/cases/route_drc_violation.rpt ECO_LIMITS_DRC=tests/cases/route_drc_violation.rpt
	@echo "eco-layout-bad: every bad input failed its check"
