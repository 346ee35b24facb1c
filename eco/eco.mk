ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_BENCH   := $(ECO_DIR)/bench
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch

# The frozen runs, with the invalidation ECO's own cases after protocol_models in one run, as eco/design.json
# gives them to sign-off, which takes twelve runs.
ECO_COMMA      := ,
ECO_BENCH_RUNS := $(patsubst test=protocol_models,test=protocol_models$(ECO_COMMA)also=cleared_sets,$(BENCH_RUNS))

ECO_FROZEN  := $(shell find rtl model tb -type f)
ECO_SOURCES  = $(addprefix $(ECO_SRC)/,$(RTL) $(MACRO_MODELS) $(CELL_MODELS) $(BENCH_CHECKS) $(BENCH_FILES))

.PHONY: eco-sources eco-bench

eco-sources: $(ECO_SRC)/applied

# A patch that does not apply exactly stops the copy, so that no run uses a half-patched source.
$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_FROZEN)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-sources: $$patch"; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "eco-sources: $$patch does not apply"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	touch $@

$(ECO_BENCH)/two_state/sim: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH)/two_state
	$(call sim_build,$(BENCH_TOP),$(ECO_BENCH)/two_state,-I$(ECO_SRC)/tb $(ECO_SOURCES)) > $(ECO_BENCH)/two_state/build.log 2>&1 \
	  || { tail -n 40 $(ECO_BENCH)/two_state/build.log; exit 1; }

eco-bench: $(ECO_BENCH)/two_state/sim
	@mkdir -p $(ECO_BENCH)/logs
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(ECO_BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') $(BENCH_CLOCK)"; \
	  log=$(ECO_BENCH)/logs/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(call sim_exec,$(ECO_BENCH)/two_state,$$args) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(bench_judge); \
	  printf '%-28s %-4s %6.2f s  %s\n' "$$run" "$$verdict" "$$seconds" "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	printf 'all runs %.2f s, %d failed\n' "$$(echo "$$(date +%s.%N) - $$total_start" | bc)" $$failed; \
	test $$failed -eq 0

# The ECO's testbench and reference model on the released RTL. Every run whose expected outcome the ECO
# changes must fail there, and every other run must still pass. RELEASED_RTL=... points the target at
# another RTL, so that it is seen to fail on the patched copy.
# The random, cost and invalidation runs send beats of other sets between an invalidation and its flush.
# The fill rules run sends windows that need a fourth line or hold a packing fault after it.
# The reset run is not listed: its changed case invalidates the window that it then sends, which is
# discarded in both designs.
RELEASED_RTL        ?= $(RTL)
ECO_RELEASED_BENCH  := $(ECO_DIR)/bench_released
ECO_CHANGED_RUNS    := test=fill_rules test=invalidate test=random test=inv_cost test=protocol_models$(ECO_COMMA)also=cleared_sets
ECO_RELEASED_SOURCES = $(RELEASED_RTL) $(addprefix $(ECO_SRC)/,$(MACRO_MODELS) $(CELL_MODELS) $(BENCH_CHECKS) $(BENCH_FILES))

.PHONY: eco-bench-released

$(ECO_RELEASED_BENCH)/sources.txt: $(ECO_SRC)/applied FORCE
	@mkdir -p $(dir $@)
	@echo '$(ECO_RELEASED_SOURCES)' | cmp -s - $@ || echo '$(ECO_RELEASED_SOURCES)' > $@

$(ECO_RELEASED_BENCH)/two_state/sim: $(ECO_RELEASED_BENCH)/sources.txt $(ECO_SRC)/applied $(RELEASED_RTL)
	@mkdir -p $(ECO_RELEASED_BENCH)/two_state
	$(call sim_build,$(BENCH_TOP),$(ECO_RELEASED_BENCH)/two_state,-I$(ECO_SRC)/tb $(ECO_RELEASED_SOURCES)) \
	  > $(ECO_RELEASED_BENCH)/two_state/build.log 2>&1 || { tail -n 40 $(ECO_RELEASED_BENCH)/two_state/build.log; exit 1; }

eco-bench-released: $(ECO_RELEASED_BENCH)/two_state/sim
	@mkdir -p $(ECO_RELEASED_BENCH)/logs
	@echo "eco-bench-released: the ECO's bench on the RTL in $(sort $(dir $(RELEASED_RTL)))"
	@wrong=0; \
	for run in $(ECO_BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') $(BENCH_CLOCK)"; \
	  log=$(ECO_RELEASED_BENCH)/logs/$$run.log; \
	  $(call sim_exec,$(ECO_RELEASED_BENCH)/two_state,$$args) > $$log 2>&1; \
	  failed=0; $(bench_judge); \
	  case " $(ECO_CHANGED_RUNS) " in *" $$run "*) expected=FAIL;; *) expected=pass;; esac; \
	  if [ $$verdict = $$expected ]; then outcome=expected; else outcome=WRONG; wrong=$$((wrong + 1)); fi; \
	  printf '%-28s %-4s (expected %s) %s\n' "$$run" "$$verdict" "$$expected" "$$outcome"; \
	  grep -hE '^(ERROR|failed [0-9]+ times|BENCH FAIL)|$(sim_failure)' $$log | sed 's/^/    /'; \
	done; \
	if [ $$wrong -ne 0 ]; then echo "eco-bench-released: FAIL, $$wrong runs did not give the expected verdict"; exit 1; fi; \
	echo "eco-bench-released: PASS, every run that the ECO changes failed and every other run passed"

# The proof that no fill commits which an invalidation, inv_all or invalidate_all must drop, on the ECO's
# RTL in its block. The copy leaves out the block's own assertion lines, because the proof's reader does
# not take $onehot0, and they are checked in simulation. Outside CI: about four minutes.
ECO_PROOF_DIR    := $(ECO_DIR)/proof
ECO_PROOF_FILES   = $(abspath $(addprefix $(ECO_SRC)/,$(CELL_MODELS) $(MACRO_MODELS)) eco/proof/fill_drop_props.sv eco/proof/clock_toggle.v)
ECO_PROOF_FAULTS := $(wildcard tests/cases/eco_drop_without_*.sed)

.PHONY: eco-proof eco-proof-bad

# $(1) case folder, $(2) sed script planted in the fill unit, or nothing
define eco_proof_case
	rm -rf $(ECO_PROOF_DIR)/$(1)
	mkdir -p $(ECO_PROOF_DIR)/$(1)/rtl
	for file in $(ECO_RTL); do sed '/: assert property/d' $$file > $(ECO_PROOF_DIR)/$(1)/rtl/$$(basename $$file) || exit 1; done
	! grep -n 'assert property' $(ECO_PROOF_DIR)/$(1)/rtl/*.sv
	$(if $(2),sed -i -f $(2) $(ECO_PROOF_DIR)/$(1)/rtl/fill_unit.sv)
	$(if $(2),! cmp -s $(ECO_SRC)/rtl/fill_unit.sv $(ECO_PROOF_DIR)/$(1)/rtl/fill_unit.sv)
	{ cat eco/proof/fill_drop.sby; echo '[files]'; ls $(abspath $(ECO_PROOF_DIR)/$(1))/rtl/*.sv; \
	  for file in $(ECO_PROOF_FILES); do echo $$file; done; } > $(ECO_PROOF_DIR)/$(1)/fill_drop.sby
endef

# first word of a task's status file: PASS, FAIL, UNKNOWN or ERROR
eco_proof_status = $$(cut -d' ' -f1 $(ECO_PROOF_DIR)/$(1)/fill_drop_$(2)/status 2>/dev/null || echo MISSING)

# ECO_PROOF_FAULT=tests/cases/NAME.sed runs the same target on a planted fault, where it must fail
ECO_PROOF_FAULT ?=

eco-proof: $(ECO_SRC)/applied
	$(call eco_proof_case,eco,$(ECO_PROOF_FAULT))
	-sby -f --sequential $(ECO_PROOF_DIR)/eco/fill_drop.sby prove cover > $(ECO_PROOF_DIR)/eco/sby.log 2>&1
	@grep -hE 'summary: (Elapsed clock|successful|engine|  (failed|reached))|DONE' $(ECO_PROOF_DIR)/eco/sby.log
	@prove=$(call eco_proof_status,eco,prove); cover=$(call eco_proof_status,eco,cover); \
	echo "eco-proof: proof $$prove, covers $$cover"; test "$$prove" = PASS -a "$$cover" = PASS

# each planted fault must give a counterexample that commits a fill which must be dropped
ECO_PROOF_BAD := $(addprefix eco-proof-bad-,$(basename $(notdir $(ECO_PROOF_FAULTS))))

eco-proof-bad: $(ECO_PROOF_BAD)
	@test -n "$(ECO_PROOF_BAD)" || { echo "eco-proof-bad: no planted fault found"; exit 1; }
	@echo "eco-proof-bad: PASS, every planted fault commits a fill that must be dropped"

eco-proof-bad-%: $(ECO_SRC)/applied
	$(call eco_proof_case,$*,tests/cases/$*.sed)
	-sby -f --sequential $(ECO_PROOF_DIR)/$*/fill_drop.sby prove commit > $(ECO_PROOF_DIR)/$*/sby.log 2>&1
	@grep -hE 'summary: +(failed assertion|counterexample trace)' $(ECO_PROOF_DIR)/$*/sby.log | sed 's/^.*summary: */    /'
	@prove=$(call eco_proof_status,$*,prove); commit=$(call eco_proof_status,$*,commit); \
	echo "$*: proof $$prove, commit search $$commit"; \
	test "$$prove" != PASS -a "$$commit" = FAIL && \
	  grep -q 'failed assertion .*no_commit_after_drop' $(ECO_PROOF_DIR)/$*/fill_drop_commit/logfile.txt

# The four-state reset run on the ECO's RTL and on one of its netlists, by the variables of the release's
# targets. ECO_NETLIST is the synthesized netlist, or the layout's build/eco/final/uop_cache.v once it is
# written.
ECO_NETLIST ?= $(ECO_SYNTH_DIR)/uop_cache.v

.PHONY: eco-reset-x eco-reset-x-rtl eco-reset-x-netlist

eco-reset-x: eco-reset-x-rtl eco-reset-x-netlist

eco-reset-x-rtl: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory reset-x-rtl RTL="$(ECO_RTL)"

eco-reset-x-netlist: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory reset-x-netlist RESET_X_NETLIST=$(ECO_NETLIST)

# functional patch of the released routed netlist
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_PATCH_JSON := $(ECO_PATCH_DIR)/patch.json

.PHONY: eco-patch

eco-patch: $(ECO_PATCH_JSON)

# The patch is checked on simulation patterns and by the SAT solver (z3) where it reuses a routed net; make
# eco-patch-equiv proves the patched netlist, which it also writes, equal to the ECO's synthesized one.
$(ECO_PATCH_JSON) $(ECO_PATCH_DIR)/patched.v &: eco/netlist_patch.py eco/timing_endpoints.txt $(FLOW_RESULTS)/6_final.v $(FINAL_DEF) $(ECO_DIR)/synth/uop_cache.v
	mkdir -p $(ECO_PATCH_DIR)
	$(PYTHON) eco/netlist_patch.py --routed $(FLOW_RESULTS)/6_final.v --routed-def $(FINAL_DEF) \
	  --target $(ECO_DIR)/synth/uop_cache.v --liberty $(BUILD)/tech/liberty_ss.list --clock clk --hold scan_en=0 \
	  --ignore-output 'scan_out*' --patch $(ECO_PATCH_JSON).new --report $(ECO_PATCH_DIR)/report.txt \
	  --netlist $(ECO_PATCH_DIR)/patched.v --force eco/timing_endpoints.txt
	mv $(ECO_PATCH_JSON).new $(ECO_PATCH_JSON)

# sign-off's [frozen] table of the ECO, from the patch (committed in signoff/, checked against the patch)
ECO_FROZEN_TABLE := signoff/uop_cache_eco_frozen.toml

.PHONY: eco-frozen eco-frozen-check

eco-frozen: $(ECO_PATCH_JSON)
	$(PYTHON) eco/frozen_table.py --patch $(ECO_PATCH_JSON) --start $(BUILD)/flow/final/uop_cache.def --out $(ECO_FROZEN_TABLE)

eco-frozen-check: $(ECO_PATCH_JSON)
	$(PYTHON) eco/frozen_table.py --patch $(ECO_PATCH_JSON) --start $(BUILD)/flow/final/uop_cache.def --out $(ECO_FROZEN_TABLE) --check
