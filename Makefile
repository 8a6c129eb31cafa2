# Transit-table engine build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SHELL := /bin/bash

include flow/slice/slice.mk
include flow/engine/engine.mk
include scripts/checks.mk

SIGNOFF_CHECKS_CI := lock,design,bench,mutants

.PHONY: all ci function function-slice function-engine early place signoff help

all: help

help:
	@echo "make ci            checks run on every landing (about 20 minutes)"
	@echo "make function      sign-off of the RTL and bench at both levels"
	@echo "make place         both levels through placement, with their reports"
	@echo "make signoff       both levels to GDS, then every sign-off check"

# Function checks of RTL and bench, each level in its own output folder
function: function-slice function-engine

function-slice:
	signoff run signoff/transit_slice.toml --only $(SIGNOFF_CHECKS_CI)

function-engine:
	signoff run signoff/transit_engine.toml --only $(SIGNOFF_CHECKS_CI)

place: slice-place engine-views engine-place engine-report

ci: function slice-ci engine-early
