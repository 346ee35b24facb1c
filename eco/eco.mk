ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_BENCH   := $(ECO_DIR)/bench
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch

# the frozen runs and the invalidation ECO's own cases
ECO_BENCH_RUNS := $(BENCH_RUNS) test=cleared_sets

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
# The reset run is not listed: its changed case invalidates the window that it then sends, which is
# discarded in both designs.
RELEASED_RTL        ?= $(RTL)
ECO_RELEASED_BENCH  := $(ECO_DIR)/bench_released
ECO_CHANGED_RUNS    := test=invalidate test=random test=inv_cost test=cleared_sets
ECO_UNCHANGED_RUNS  := $(filter-out $(ECO_CHANGED_RUNS),$(ECO_BENCH_RUNS))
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
