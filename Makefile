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

# continuous integration: sign-off's function checks, then the flow through placement and its checks
ci: ci-function ci-layout

ci-function:
	$(SIGNOFF) run signoff/uop_cache.toml --only $(CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/ci

ci-layout: place equiv-placed check-targets early

# sign-off configuration against the locked limits
lock:
	$(SIGNOFF) lock

check-design:
	$(SIGNOFF) run signoff/uop_cache.toml --only lock,design,bench

-include flow/tech/tech.mk tools/sim.mk tools/synth.mk tools/flow.mk tools/equiv.mk tools/checks_sim.mk tools/handoff.mk
-include tb/bench.mk model/murphi/model.mk flow/flow.mk scripts/checks.mk scripts/layout_checks.mk scripts/handoff.mk
