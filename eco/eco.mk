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
