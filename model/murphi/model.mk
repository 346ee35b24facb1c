MURPHI_DIR     := model/murphi
MURPHI_BUILD   := $(BUILD)/murphi
MURPHI_MODELS  := uop_messages uop_pipeline
MURPHI_THREADS := 4
MURPHI_SECONDS := 300
MURPHI_CC      := cc -O2 -mcx16

.PHONY: model model-planted

# Each model runs once for the released protocol (PROTOCOL 0) and once for
# the protocol of the invalidation ECO (PROTOCOL 1).
# A run fails when the checker reports an error or an unreached cover,
# stops early or runs past the time limit.
MURPHI_PROTOCOLS := released:0 eco:1

model:
	@mkdir -p $(MURPHI_BUILD)
	@status=0; \
	for name in $(MURPHI_MODELS); do \
	  for protocol in $(MURPHI_PROTOCOLS); do \
	    label=$${protocol%%:*}; value=$${protocol#*:}; \
	    variant=$(MURPHI_BUILD)/$${name}_$$label; \
	    sed "s/^  PROTOCOL: 0;/  PROTOCOL: $$value;/" $(MURPHI_DIR)/$$name.m > $$variant.m; \
	    grep -q "^  PROTOCOL: $$value;" $$variant.m || { echo "$$name: no PROTOCOL constant"; exit 1; }; \
	    rumur --threads $(MURPHI_THREADS) --output $$variant.c $$variant.m || exit 1; \
	    $(MURPHI_CC) -o $$variant $$variant.c -lpthread || exit 1; \
	    start=$$(date +%s); \
	    timeout $(MURPHI_SECONDS) $$variant > $$variant.log 2>&1; \
	    result=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$result -eq 0 ] && grep -q "No error found" $$variant.log; then \
	      echo "$$name $$label: pass in $$seconds s, $$(grep -E '^[[:space:]]*[0-9]+ states,' $$variant.log | sed 's/^[[:space:]]*//')"; \
	      grep -E '^[[:space:]]*cover ' $$variant.log | sed 's/^[[:space:]]*/  /'; \
	    else \
	      echo "$$name $$label: FAIL (exit $$result), see $$variant.log"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# Each planted bug must break the property named beside it in planted.txt,
# under the protocol named there.
# The checker exits 0 when it stops short of --max-errors, so the log decides.
# One thread keeps the search breadth-first, so each trace is a shortest one.
# A liveness failure is only reported after the whole search, so those runs
# take several minutes and are left out unless MURPHI_SLOW=1.
MURPHI_SLOW ?= 0
MURPHI_SLOW_SECONDS := 900

model-planted:
	@mkdir -p $(MURPHI_BUILD)
	@status=0; \
	while read -r name protocol number expect; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  case "$$protocol" in released) value=0 ;; eco) value=1 ;; *) echo "$$name $$number: unknown protocol $$protocol"; exit 1 ;; esac; \
	  threads=1; limit=$(MURPHI_SECONDS); \
	  case "$$expect" in \
	    'slow '*) \
	      expect=$${expect#slow }; \
	      if [ "$(MURPHI_SLOW)" != 1 ]; then echo "$$name $$protocol planted $$number: skipped, slow ($$expect)"; continue; fi; \
	      threads=$(MURPHI_THREADS); limit=$(MURPHI_SLOW_SECONDS) ;; \
	  esac; \
	  variant=$(MURPHI_BUILD)/$${name}_$${protocol}_planted_$$number; \
	  sed -e "s/^  PLANTED: 0;/  PLANTED: $$number;/" -e "s/^  PROTOCOL: 0;/  PROTOCOL: $$value;/" $(MURPHI_DIR)/$$name.m > $$variant.m; \
	  grep -q "^  PLANTED: $$number;" $$variant.m || { echo "$$name $$number: no PLANTED constant"; exit 1; }; \
	  grep -q "^  PROTOCOL: $$value;" $$variant.m || { echo "$$name $$number: no PROTOCOL constant"; exit 1; }; \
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
	    echo "$$name $$protocol planted $$number: fails as expected after $$steps rules ($$expect)"; \
	  else \
	    echo "$$name $$protocol planted $$number: FAIL, \"$$expect\" not reported (exit $$result), see $$variant.log"; \
	    status=1; \
	  fi; \
	done < $(MURPHI_DIR)/planted.txt; \
	exit $$status
