# hand-off views, own checks and sign-off of the invalidation ECO's layout

ECO_DB        := $(ECO_RESULTS)/6_final.odb
ECO_CHECK_DIR := $(ECO_DIR)/layout_checks

# the release's rules read the final layout through these
ECO_FINAL_VARS = FINAL_DEF=$(ECO_FINAL)/uop_cache.def FINAL_GDS=$(ECO_FINAL)/uop_cache.gds LAYOUT_CHECK_DIR=$(ECO_CHECK_DIR)

.PHONY: eco-handoff eco-views eco-pictures eco-pictures-commit eco-checks eco-utilization eco-slvt-share eco-rc-correlation eco-reset-x-final eco-signoff-run eco-signoff

# The views and their checks come from the release's own rules, pointed at the ECO's database, DEF, GDS and
# chain record. The SPEF is OpenRCX's extraction of the ECO's final DEF in build/eco/layout_checks, which the
# per-layer RC check below reads too.
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff

eco-handoff:
	@$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_DB=$(ECO_DB) \
	  SCAN_RECORD=$(ECO_LAYOUT)/scan_chains.txt HANDOFF_TARGET=eco-handoff $(ECO_FINAL_VARS)

# the ECO's committed views, which sign-off's rebuilt check holds against those just built
eco-views:
	@$(MAKE) --no-print-directory views HANDOFF_DIR=$(ECO_HANDOFF_DIR) VIEWS_DIR=views/eco

# the ECO's layout by unit, its patch cells in a colour of their own, and the copy in runs/
eco-pictures:
	@$(MAKE) --no-print-directory pictures PICTURE_DIR=$(ECO_DIR)/pictures PICTURE_DEF=$(ECO_FINAL)/uop_cache.def \
	  PICTURE_GROUPS=flow/eco/picture_groups.tcl PICTURE_RUN=$(PICTURE_RUN)

eco-pictures-commit:
	@test -n "$(PICTURE_RUN)" || { echo "eco-pictures-commit: name the ECO's layout run that the picture shows, as PICTURE_RUN"; exit 1; }
	@$(MAKE) --no-print-directory eco-pictures
	cp $(ECO_DIR)/pictures/layout_placed.png runs/eco_layout_placed.png

# The release's own checks that judge a finished layout. The stage margins, the global routing overflow
# and the slack after global routing against extraction are left out, because the ECO's layout has no
# placement, tree or global routing stage of the flow (uop_cache layout flow, section Functional ECO on
# the routed layout). Every check runs, so that one miss does not hide the others.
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

# the sign-off command on the ECO's own configuration, into a folder of its own
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/uop_cache_eco

eco-signoff-run:
	rm -f $(ECO_SIGNOFF_OUT)/report.json
	-$(SIGNOFF) run signoff/uop_cache_eco.toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS)
	@verdict=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(ECO_SIGNOFF_OUT)/report.json 2>/dev/null); \
	echo "eco-signoff-run: the sign-off command gave $${verdict:-no verdict} on signoff/uop_cache_eco.toml"; \
	test "$$verdict" = PASS

# The ECO's part of make signoff, after the release. Each step is listed with the step whose result it needs.
# A step whose need failed is not run and is listed as a miss, so that nothing is judged on an ECO database
# or netlist that an earlier run left behind. Checks whose failure leaves the next step's inputs sound
# (the patch's proof, the frozen table, the views) do not stop the steps after them.
ECO_MISSES := $(BUILD)/signoff/misses_eco.txt
ECO_SIGNOFF_STEPS := eco-sources eco-synth:eco-sources eco-patch:eco-synth eco-patch-equiv:eco-patch \
  eco-frozen-check:eco-patch eco-layout:eco-patch eco-handoff:eco-layout eco-signoff-run:eco-layout \
  $(addsuffix :eco-layout,$(ECO_CHECKS))

eco-signoff:
	mkdir -p $(dir $(ECO_MISSES))
	rm -f $(ECO_MISSES)
	@failed=; for entry in $(ECO_SIGNOFF_STEPS); do \
	  step=$${entry%%:*}; needs=$${entry#$$step}; needs=$${needs#:}; \
	  if [ -n "$$needs" ] && echo " $$failed " | grep -q " $$needs "; then \
	    failed="$$failed $$step"; echo "make $$step (not run)" >> $(ECO_MISSES); continue; fi; \
	  $(MAKE) --no-print-directory $$step || { failed="$$failed $$step"; echo "make $$step" >> $(ECO_MISSES); }; \
	done
	@if [ -s $(ECO_MISSES) ]; then echo "eco-signoff: failed:"; sed 's/^/  /' $(ECO_MISSES); exit 1; fi
	@echo "eco-signoff: every step passed"
