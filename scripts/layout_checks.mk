LAYOUT_CHECK_DIR ?= $(BUILD)/layout_checks
PYTHON           ?= python3

.PHONY: layout-checks stage-margins

# every check runs, so that one miss does not hide the others
layout-checks:
	@status=0; for check in stage-margins; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; done; exit $$status

STAGE_REPORTS ?= place=$(FLOW_WORK)/placed_func.rpt cts=$(FLOW_WORK)/cts_timing.rpt \
  grt=$(FLOW_WORK)/grt_timing.rpt final=$(FLOW_WORK)/final_timing.rpt

stage-margins:
	$(PYTHON) scripts/stage_margins.py $(STAGE_REPORTS)
