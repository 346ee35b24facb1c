# hand-off views, own checks and sign-off of the invalidation ECO's layout

ECO_DB        := $(ECO_RESULTS)/6_final.odb
ECO_CHECK_DIR := $(ECO_DIR)/layout_checks

# the release's rules read the final layout through these
ECO_FINAL_VARS = FINAL_DEF=$(ECO_FINAL)/uop_cache.def FINAL_GDS=$(ECO_FINAL)/uop_cache.gds LAYOUT_CHECK_DIR=$(ECO_CHECK_DIR)

.PHONY: eco-handoff eco-checks eco-utilization eco-slvt-share eco-rc-correlation eco-reset-x-final

# The views and their checks come from the release's own rules, pointed at the ECO's database, DEF, GDS and
# chain record. The SPEF is OpenRCX's extraction of the ECO's final DEF in build/eco/layout_checks, which the
# per-layer RC check below reads too.
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff

eco-handoff:
	@$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_DB=$(ECO_DB) \
	  SCAN_RECORD=$(ECO_LAYOUT)/scan_chains.txt HANDOFF_TARGET=eco-handoff $(ECO_FINAL_VARS)

# The release's own checks that judge a finished layout. The stage margins, the global routing overflow
# and the slack after global routing against extraction are left out, because the ECO's layout has no
# placement, tree or global routing stage of the flow (doc/flow.rst, section Functional ECO on the routed
# layout). Every check runs, so that one miss does not hide the others.
ECO_CHECKS := eco-utilization eco-slvt-share eco-rc-correlation eco-reset-x-final eco-scan-shift

eco-checks:
	@status=0; for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "eco-checks: make $$check failed"; status=1; }; done; exit $$status

# The starting utilization is judged again on the released floorplan, which the ECO keeps, and the
# ECO's final figure is reported with the check that every cell is placed.
eco-utilization:
	@$(MAKE) --no-print-directory utilization UTILIZATION_STAGES=final=$(ECO_DB) $(ECO_FINAL_VARS)

eco-slvt-share:
	@$(MAKE) --no-print-directory slvt-share SLVT_DB=$(ECO_DB)

eco-rc-correlation:
	@$(MAKE) --no-print-directory rc-correlation $(ECO_FINAL_VARS)

# the four-state reset run on the ECO's RTL and on its routed netlist
eco-reset-x-final:
	@$(MAKE) --no-print-directory eco-reset-x ECO_NETLIST=$(ECO_FINAL)/uop_cache.v CHECK_SIM_DIR=$(ECO_DIR)/gate_sim
