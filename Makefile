# Ariege-HWQ build: bench, models, flow of both levels, sign-off

export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: all test ci bench mutants early model xcheck signoff clean

all: test

# Checks run on every landing
test: ci

ci: bench stop-ci early xcheck

bench:
	$(SIGNOFF) run signoff/hwq_stop.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/ci_stop_function
	$(SIGNOFF) run signoff/hwq_ring.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/ci_ring_function

early: stop-global ring-synth
	$(SIGNOFF) run signoff/hwq_stop.toml --early $(STOP_GLOBAL_ODB) --out build/signoff/ci_stop_early
	$(SIGNOFF) run signoff/hwq_ring.toml --early $(RING_SYNTH_V) --out build/signoff/ci_ring_early

# Protocol models, outside CI
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model

# Four-state reset check
xcheck:
	bash tests/xcheck/run.sh

include flow/flow.mk
include flow/ring.mk
