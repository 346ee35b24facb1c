MURPHI_DIR     := model/murphi
MURPHI_BUILD   := $(BUILD)/murphi
MURPHI_MODELS  := uop_messages uop_pipeline
MURPHI_THREADS := 4
MURPHI_SECONDS := 300
MURPHI_CC      := cc -O2 -mcx16

.PHONY: model model-planted

# A model fails when the checker reports an error or an unreached cover,
# stops early or runs past the time limit.
model:
	@mkdir -p $(MURPHI_BUILD)
	@status=0; \
	for name in $(MURPHI_MODELS); do \
	  rumur --threads $(MURPHI_THREADS) --output $(MURPHI_BUILD)/$$name.c $(MURPHI_DIR)/$$name.m || exit 1; \
	  $(MURPHI_CC) -o $(MURPHI_BUILD)/$$name $(MURPHI_BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(MURPHI_SECONDS) $(MURPHI_BUILD)/$$name > $(MURPHI_BUILD)/$$name.log 2>&1; \
	  result=$$?; \
	  if [ $$result -eq 0 ] && grep -q "No error found" $(MURPHI_BUILD)/$$name.log; then \
	    echo "$$name: pass, $$(grep -E '^[[:space:]]*[0-9]+ states,' $(MURPHI_BUILD)/$$name.log | sed 's/^[[:space:]]*//')"; \
	    grep -E '^[[:space:]]*cover ' $(MURPHI_BUILD)/$$name.log | sed 's/^[[:space:]]*/  /'; \
	  else \
	    echo "$$name: FAIL (exit $$result), see $(MURPHI_BUILD)/$$name.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Each planted bug must break the property named beside it in planted.txt.
# The checker exits 0 when it stops short of --max-errors, so the log decides.
# One thread keeps the search breadth-first, so each trace is a shortest one.
# A liveness failure is only reported after the whole search, so those runs
# take several minutes and are left out unless MURPHI_SLOW=1.
MURPHI_SLOW ?= 0
MURPHI_SLOW_SECONDS := 900

model-planted:
	@mkdir -p $(MURPHI_BUILD)
	@status=0; \
	while read -r name number expect; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  threads=1; limit=$(MURPHI_SECONDS); \
	  case "$$expect" in \
	    'slow '*) \
	      expect=$${expect#slow }; \
	      if [ "$(MURPHI_SLOW)" != 1 ]; then echo "$$name planted $$number: skipped, slow ($$expect)"; continue; fi; \
	      threads=$(MURPHI_THREADS); limit=$(MURPHI_SLOW_SECONDS) ;; \
	  esac; \
	  variant=$(MURPHI_BUILD)/$${name}_planted_$$number; \
	  sed "s/^  PLANTED: 0;/  PLANTED: $$number;/" $(MURPHI_DIR)/$$name.m > $$variant.m; \
	  grep -q "^  PLANTED: $$number;" $$variant.m || { echo "$$name $$number: no PLANTED constant"; exit 1; }; \
	  rumur --threads $$threads --output $$variant.c $$variant.m || exit 1; \
	  $(MURPHI_CC) -o $$variant $$variant.c -lpthread || exit 1; \
	  timeout $$limit $$variant > $$variant.log 2>&1; \
	  result=$$?; \
	  steps=$$(awk -v expect="$$expect" ' \
	    /error trace for the error/ { if (found) exit; tracing = 1; steps = 0; message = ""; next } \
	    /liveness property .* violated/ { if (found) exit; tracing = 1; steps = 0; message = $$0; if (index(message, expect)) found = 1; next } \
	    tracing && message == "" && NF { message = $$0; if (index(message, expect)) found = 1; next } \
	    tracing && /^Rule / { steps++ } \
	    /End of the error trace/ { if (found) exit; tracing = 0 } \
	    END { if (found) print steps }' $$variant.log); \
	  if [ $$result -ne 124 ] && [ -n "$$steps" ]; then \
	    echo "$$name planted $$number: fails as expected after $$steps rules ($$expect)"; \
	  else \
	    echo "$$name planted $$number: FAIL, \"$$expect\" not reported (exit $$result), see $$variant.log"; \
	    status=1; \
	  fi; \
	done < $(MURPHI_DIR)/planted.txt; \
	exit $$status
