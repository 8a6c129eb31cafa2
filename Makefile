# Transit-table engine build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SHELL := /bin/bash

include flow/slice/slice.mk
include flow/engine/engine.mk
include scripts/checks.mk
include scripts/scan_timing.mk

SIGNOFF_CHECKS_CI := lock,design,bench,mutants

.PHONY: all ci function function-slice function-engine early place signoff help

all: help

help:
	@echo "make ci            checks run on every landing (about 20 minutes)"
	@echo "make function      sign-off of the RTL and bench at both levels"
	@echo "make place         both levels through placement, with their reports"
	@echo "make signoff       both levels to GDS, then every sign-off check"

# Function checks of RTL and bench, each level in its own output folder
SIGNOFF_CHECKS_CI := lock,design,bench,mutants,coverage
SIGNOFF_CI_CORES := 3

function: function-slice function-engine

function-slice:
	signoff run signoff/transit_slice.toml --only $(SIGNOFF_CHECKS_CI) -j $(SIGNOFF_CI_CORES) --out build/signoff/ci_slice_function

function-engine:
	signoff run signoff/transit_engine.toml --only $(SIGNOFF_CHECKS_CI) -j $(SIGNOFF_CI_CORES) --out build/signoff/ci_engine_function

# Slice through placement with its floorplan check and early sign-off, then the top's early
# sign-off on its synthesized netlist, which reads the placed slice's views
ci-flow: slice-ci
	$(MAKE) engine-views
	$(MAKE) engine-synth
	signoff run signoff/transit_engine.toml --early $(ENGINE_RESULTS)/1_2_yosys.v --out build/signoff/ci_engine_early

# Own checks that need no layout, then the planted faults of every own check
ci-checks: ci-flow
	$(MAKE) check-reset-unknown check-latency
	$(MAKE) slice-check-floorplan-fault check-own-fails

place: slice-place engine-views engine-place engine-report

ci:
	$(MAKE) -j 3 function-slice function-engine ci-checks
