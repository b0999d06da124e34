# ------------------------------------------------------------------
# Makefile   Build, test and sign-off targets of vwc
# ------------------------------------------------------------------

SHELL  := /bin/bash
CONFIG := signoff/vwc.toml
JOBS   ?= 8

.DEFAULT_GOAL := all

include tools/tools.mk
include scripts/own.mk

.PHONY: all ci model bench mutants coverage early early-synth check-floorplan equiv equiv-final \
        flow-check signoff clean

all: finish

# ------------------------------------------------------------------
# Reference model and vectors
# ------------------------------------------------------------------

model:
	python3 model/vwc_model.py
	python3 model/gen_cases.py --check
	python3 tests/test_model.py

# ------------------------------------------------------------------
# Bench, mutants and coverage through the sign-off command
# ------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants -j $(JOBS)

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage -j $(JOBS)

# ------------------------------------------------------------------
# Checks on the placed design
# ------------------------------------------------------------------

PLACED_DEF := $(FLOW_RESULTS)/3_place.def

early-synth: synth
	signoff run $(CONFIG) --early $(SYNTH_DIR)/vwc.v --out build/signoff/early-synth -j $(JOBS)

early:
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early -j $(JOBS)

check-floorplan:
	python3 tests/test_check_floorplan.py
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config $(FLOW_CONFIG)

equiv: equiv-synth

equiv-final: equiv-routed

# ------------------------------------------------------------------
# Checks on the routed design
# ------------------------------------------------------------------

# Unconstrained endpoints, unmatched constraints, illegal macros,
# unconnected supplies, opens, router violations and negative slack, each
# failing unless signoff/pending lists it.
flow-check:
	signoff run $(CONFIG) --only sdc,constrained,exceptions,slack,macros,grid,routing --out build/signoff/flow-check -j $(JOBS)

# ------------------------------------------------------------------
# Sign-off from a clean checkout
# ------------------------------------------------------------------

# The IR-drop feed points are written from the final layout before the
# sign-off command reads them.
signoff: finish
	$(MAKE) power-sources
	signoff run $(CONFIG) -j $(JOBS) || true
	$(MAKE) -k own-checks; own=$$?; \
	python3 -c "import json,sys; v=json.load(open('build/signoff/vwc/report.json'))['verdict']; \
	    print('sign-off verdict:', v); print('own checks:', 'FAIL' if $$own else 'PASS'); \
	    sys.exit(v != 'PASS' or $$own != 0)"

# ------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/synth build/flow build/signoff
