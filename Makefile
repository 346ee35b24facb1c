BUILD        := build
QUEUE_DEPTH  ?= 35
THREADS      ?= 8
SIGNOFF      ?= signoff
CI_CHECKS    ?= lock,design,bench,coverage,mutants

RTL          := $(sort $(wildcard rtl/*.sv))
MACRO_MODELS := model/fakeram7_64x256.sv model/fakeram_256x128.sv
CELL_MODELS  := $(sort $(wildcard model/cells/*.sv))

.PHONY: all ci ci-function ci-layout lock check-design
all: ci

# continuous integration: sign-off's function checks, the twelve bench runs on the invalidation ECO's
# patched copy, then the flow through placement and its checks
ci: ci-function eco-bench ci-layout

ci-function:
	$(SIGNOFF) run signoff/uop_cache.toml --only $(CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/ci

ci-layout: place equiv-placed check-targets early

# sign-off configuration against the locked limits
lock:
	$(SIGNOFF) lock

check-design:
	$(SIGNOFF) run signoff/uop_cache.toml --only lock,design,bench

SIGNOFF_JOBS   ?= 12
SIGNOFF_OUT    ?= $(BUILD)/signoff/uop_cache
SIGNOFF_MISSES := $(BUILD)/signoff/misses.txt
# for example SIGNOFF_ARGS=--record, which writes runs/signoff.csv from this run's figures
SIGNOFF_ARGS   ?=
# SIGNOFF_ECO=0 signs off the release alone
SIGNOFF_ECO    ?= 1

.PHONY: signoff

# The whole sign-off from a clean checkout, the release and then its ECO. Every step runs and the target
# fails at the end if one failed. The build stops at its first failure because each stage needs the one
# before, and the views are written only from a layout that this run finished, so that none comes from an
# older database. For the same reason the ECO, which starts from the released layout, is not run when
# that layout was not built.
signoff:
	mkdir -p $(BUILD)/signoff
	rm -f $(SIGNOFF_MISSES) $(ECO_MISSES)
	@built=yes; for step in tech synth layout handoff; do \
	  if [ $$built = yes ]; then $(MAKE) --no-print-directory $$step || { built=no; echo "make $$step" >> $(SIGNOFF_MISSES); }; \
	  else echo "make $$step (not run)" >> $(SIGNOFF_MISSES); fi; \
	done
	rm -f $(SIGNOFF_OUT)/report.json
	-$(SIGNOFF) run signoff/uop_cache.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)
	@verdict=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(SIGNOFF_OUT)/report.json 2>/dev/null); \
	echo "signoff: the sign-off command gave $${verdict:-no verdict}"; \
	[ "$$verdict" = PASS ] || echo "signoff run ($${verdict:-no report})" >> $(SIGNOFF_MISSES)
	@for step in layout-checks reset-x scan-shift; do \
	  $(MAKE) --no-print-directory $$step || echo "make $$step" >> $(SIGNOFF_MISSES); \
	done
	@if [ "$(SIGNOFF_ECO)" != 1 ]; then echo "signoff: the ECO is left out (SIGNOFF_ECO=$(SIGNOFF_ECO))"; \
	elif grep -qE '^make layout( \(not run\))?$$' $(SIGNOFF_MISSES) 2>/dev/null; then echo "make eco-signoff (not run)" >> $(SIGNOFF_MISSES); \
	else $(MAKE) --no-print-directory eco-signoff; status=$$?; cat $(ECO_MISSES) >> $(SIGNOFF_MISSES) 2>/dev/null; \
	  [ $$status -eq 0 -o -s $(ECO_MISSES) ] || echo "make eco-signoff" >> $(SIGNOFF_MISSES); fi
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "signoff: failed:"; sed 's/^/  /' $(SIGNOFF_MISSES); exit 1; fi
	@echo "signoff: every step passed"

-include flow/tech/tech.mk tools/sim.mk tools/synth.mk tools/flow.mk tools/equiv.mk tools/checks_sim.mk tools/handoff.mk
-include tb/bench.mk eco/eco.mk tools/eco.mk model/murphi/model.mk flow/flow.mk flow/pictures.mk scripts/checks.mk scripts/layout_checks.mk scripts/handoff.mk eco/layout.mk eco/signoff.mk
