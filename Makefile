BUILD        := build
QUEUE_DEPTH  ?= 32
THREADS      ?= 8
SIGNOFF      ?= signoff

RTL          := $(sort $(wildcard rtl/*.sv))
MACRO_MODELS := model/fakeram7_64x256.sv model/fakeram_256x128.sv
CELL_MODELS  := $(sort $(wildcard model/cells/*.sv))

.PHONY: all ci lock check-design
all: ci

# sign-off configuration against the locked limits
lock:
	$(SIGNOFF) lock

check-design:
	$(SIGNOFF) run signoff/uop_cache.toml --only lock,design,bench

-include flow/tech/tech.mk tools/sim.mk tools/synth.mk tools/flow.mk tools/equiv.mk
-include tb/bench.mk model/murphi/model.mk flow/flow.mk scripts/checks.mk
