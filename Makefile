# Ariege-HWQ build: bench, models, flow of both levels, sign-off

export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
JOBS ?= 14
# make signoff SIGNOFF_RECORD=--record writes each level's figures to runs/signoff.csv
SIGNOFF_RECORD ?=
export SIGNOFF_RECORD

.PHONY: all views test ci bench bench-stop bench-ring early model xcheck reset-spread mutants-proof signoff pin-orders

# Hand-off views of both levels from a clean checkout: GDS, LEF, Liberty per corner, netlist, SPEF per corner,
# SDC per mode, and the pin orders
all: views
views: stop-views ring-views
	$(MAKE) --no-print-directory pin-orders

# Checks run on every landing, each counted in the closing line
CI_STEPS := bench-stop bench-ring stop-ci early xcheck reset-spread mutants-proof

test:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci: test

bench: bench-stop bench-ring

bench-stop:
	$(SIGNOFF) run signoff/hwq_stop.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/ci_stop_function

bench-ring:
	$(SIGNOFF) run signoff/hwq_ring.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/ci_ring_function

early: stop-global ring-synth
	$(SIGNOFF) run signoff/hwq_stop.toml --early $(STOP_GLOBAL_ODB) --out build/signoff/ci_stop_early
	$(SIGNOFF) run signoff/hwq_ring.toml --early $(RING_SYNTH_V) --out build/signoff/ci_ring_early

# Every level from a clean checkout to GDS, sign-off at both levels and the
# project's own checks on their outputs; takes hours, outside CI. The top is
# parsed after the stop's views exist, since it times the stops by them. The
# stop's sign-off runs beside the top's build, and every part runs even when
# an earlier one fails.
signoff:
	$(MAKE) --no-print-directory stop-final stop-views
	@mkdir -p build; \
	$(MAKE) --no-print-directory stop-signoff > build/stop_signoff.log 2>&1 & stop=$$!; \
	$(MAKE) --no-print-directory ring-signoff; ring=$$?; \
	wait $$stop; stop_status=$$?; cat build/stop_signoff.log; \
	bash scripts/own_checks.sh; own=$$?; \
	echo "make signoff: stop sign-off $$stop_status, top build and sign-off $$ring, project checks $$own"; \
	test $$stop_status -eq 0 -a $$ring -eq 0 -a $$own -eq 0

# Pin orders of both levels' final databases, for chip integration
PIN_STOP_ODB = $(STOP_FINAL_ODB)
PIN_RING_ODB = $(RING_FINAL)/hwq_ring.odb
pin-orders:
	@mkdir -p build/pins
	scripts/pin_order.tcl $(PIN_STOP_ODB) build/pins/hwq_stop_pins.csv
	scripts/pin_order.tcl $(PIN_RING_ODB) build/pins/hwq_ring_pins.csv

# Protocol models, outside CI
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model

# Four-state reset check
xcheck:
	bash tests/xcheck/run.sh

# The bench with rst_n reaching each reset synchronizer at its own delay
reset-spread:
	bash tests/reset_spread/run.sh

# Equivalence of the surviving mutants in the func and mbist modes
mutants-proof:
	formal/mutants/run.sh

include flow/flow.mk
include flow/ring.mk
