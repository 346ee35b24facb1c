BENCH_TOP    := uop_cache_tb
BENCH_FILES  := model/uop_cache_ref.sv tb/uop_cache_stimulus.sv tb/uop_cache_tb.sv
# checkers bound into the RTL, left out of sign-off's bench, which also runs on netlists
BENCH_CHECKS := tb/fill_unit_checks.sv
BENCH_DEPS   := $(BENCH_FILES) $(BENCH_CHECKS) tb/uop_cache_tests.svh
BENCH_DIR    := $(BUILD)/bench
BENCH_CLOCK  := +period_ns=1.25

# one word a run, plusargs joined by commas
BENCH_RUNS := \
  test=workload \
  test=fill_rules \
  test=chains \
  test=invalidate \
  test=flush \
  test=backpressure \
  test=axi \
  test=resets \
  test=races \
  test=protocol_models \
  test=random \
  test=inv_cost

BENCH_SOURCES = $(RTL) $(MACRO_MODELS) $(CELL_MODELS) $(BENCH_CHECKS) $(BENCH_FILES)

.PHONY: bench bench-four-state bench-random-start bench-sources bench-carry bench-faults

# rebuild when the list of sources changes, not only their dates
$(BENCH_DIR)/two_state/sources.txt: bench-sources
	@mkdir -p $(dir $@)
	@echo '$(BENCH_SOURCES)' | cmp -s - $@ || echo '$(BENCH_SOURCES)' > $@

$(BENCH_DIR)/two_state/sim: $(BENCH_DIR)/two_state/sources.txt $(RTL) $(MACRO_MODELS) $(CELL_MODELS) $(BENCH_DEPS)
	@mkdir -p $(BENCH_DIR)/two_state
	$(call sim_build,$(BENCH_TOP),$(BENCH_DIR)/two_state,-Itb $(BENCH_SOURCES)) > $(BENCH_DIR)/two_state/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/two_state/build.log; exit 1; }

# a run passes when its last line is BENCH PASS and it printed no failure
define bench_judge
  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -qE 'BENCH FAIL|$(sim_failure)' $$log; then \
    verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi
endef

bench: $(BENCH_DIR)/two_state/sim
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') $(BENCH_CLOCK)"; \
	  log=$(BENCH_DIR)/logs/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(call sim_exec,$(BENCH_DIR)/two_state,$$args) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(bench_judge); \
	  printf '%-28s %-4s %6.2f s  %s\n' "$$run" "$$verdict" "$$seconds" "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	printf 'all runs %.2f s, %d failed\n' "$$(echo "$$(date +%s.%N) - $$total_start" | bc)" $$failed; \
	test $$failed -eq 0

bench-random-start: $(BENCH_DIR)/two_state/sim
	@mkdir -p $(BENCH_DIR)/logs_random_start
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') $(BENCH_CLOCK)"; \
	  log=$(BENCH_DIR)/logs_random_start/$$run.log; \
	  $(call sim_exec_random,$(BENCH_DIR)/two_state,$$args,7) > $$log 2>&1; \
	  $(bench_judge); \
	  printf '%-28s %s\n' "$$run" "$$verdict"; \
	done; \
	test $$failed -eq 0

bench-four-state:
	@mkdir -p $(BENCH_DIR)/four_state
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') $(BENCH_CLOCK)"; \
	  log=$(BENCH_DIR)/four_state/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(call sim_four_state,$(BENCH_TOP),-Itb $(BENCH_SOURCES),$$args,1) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(bench_judge); \
	  printf '%-28s %-4s %7.2f s  %s\n' "$$run" "$$verdict" "$$seconds" "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	test $$failed -eq 0

# Faults planted one at a time in a copy of the RTL, each by a sed script in tests/cases whose comment lines
# name the RTL file and the run that must catch it. Passes only where every fault changes its file and its
# run fails.
BENCH_FAULTS := $(sort $(wildcard tests/cases/bench_fault_*.sed))

bench-faults: $(BENCH_FAULTS) $(RTL) $(MACRO_MODELS) $(CELL_MODELS) $(BENCH_DEPS)
	@test -n "$(BENCH_FAULTS)" || { echo "bench-faults: no fault in tests/cases"; exit 1; }
	@missed=0; \
	for fault in $(BENCH_FAULTS); do \
	  name=$$(basename $$fault .sed); dir=$(BENCH_DIR)/faults/$$name; \
	  file=$$(sed -n 's/^# file: //p' $$fault); run=$$(sed -n 's/^# run: //p' $$fault); \
	  if [ -z "$$file" ] || [ -z "$$run" ]; then echo "$$name: no file or run named"; missed=$$((missed + 1)); continue; fi; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp $(RTL) $$dir/rtl/; \
	  sed -i -f $$fault $$dir/rtl/$$file; \
	  if cmp -s rtl/$$file $$dir/rtl/$$file; then echo "$$name: the script changes nothing in $$file"; missed=$$((missed + 1)); continue; fi; \
	  if ! $(call sim_build,$(BENCH_TOP),$$dir,-Itb $(patsubst rtl/%,$$dir/rtl/%,$(BENCH_SOURCES))) > $$dir/build.log 2>&1; then \
	    echo "$$name: the build failed"; missed=$$((missed + 1)); continue; fi; \
	  log=$$dir/run.log; args="+$$(echo $$run | sed 's/,/ +/g') $(BENCH_CLOCK)"; \
	  $(call sim_exec,$$dir,$$args) > $$log 2>&1; \
	  failed=0; $(bench_judge); \
	  if [ $$verdict = pass ]; then \
	    echo "$$name: $$run passes with the fault"; missed=$$((missed + 1)); \
	  else \
	    echo "$$name: $$run fails ($$(grep -m 1 'BENCH FAIL' $$log)), first: $$(grep -m 1 '^ERROR' $$log)"; \
	  fi; \
	done; \
	test $$missed -eq 0

# The eviction counter of the control registers alone, counted to its carry into bit 32 at eight a
# cycle (2^29 cycles), and read across the carry. Too long for the block's runs.
CARRY_SOURCES = rtl/control_regs.sv rtl/clock_divider.sv rtl/clock_gate.sv $(CELL_MODELS) tb/control_regs_carry_tb.sv

bench-carry:
	@mkdir -p $(BENCH_DIR)/carry
	@$(call sim_four_state,control_regs_carry_tb,$(CARRY_SOURCES),,1) > $(BENCH_DIR)/carry/run.log 2>&1; \
	log=$(BENCH_DIR)/carry/run.log; failed=0; $(bench_judge); \
	grep -E '^(ERROR|below|low|high)' $$log; echo "control_regs_carry_tb $$verdict"; test $$failed -eq 0
