# Murphi models of the queue protocol, checked with rumur

BUILD ?= ../build/model
THREADS ?= 2
TIME_LIMIT ?= 300
MODELS := ring_messages stop_pipeline

.PHONY: all check clean
.PRECIOUS: $(BUILD)/%.c
all: check

check: $(MODELS:%=$(BUILD)/%.verifier)
	@status=0; \
	for model in $(MODELS); do \
	  log=$(BUILD)/$$model.log; \
	  echo "== $$model"; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$model.verifier > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 124 ]; then \
	    echo "$$model did not finish within $(TIME_LIMIT) s"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q "No error found" $$log; then \
	    grep -A2 "error trace for the error" $$log | tail -1; \
	    echo "$$model FAILED (exit $$code), see $$log"; status=1; \
	  fi; \
	  grep "cover\|states, .* rules fired" $$log; \
	done; \
	exit $$status

$(BUILD)/%.c: %.m | $(BUILD)
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur --quiet --threads $(THREADS) --output $@ $<

# The verifier needs the 16-byte compare-and-swap on x86-64, hence -mcx16.
$(BUILD)/%.verifier: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier) $(MODELS:%=$(BUILD)/%.log)
