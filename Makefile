# Transit-table engine build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SHELL := /bin/bash

include flow/release.mk
include flow/slice/slice.mk
include flow/engine/engine.mk
include scripts/checks.mk
include scripts/scan_timing.mk
include scripts/handoff.mk
include eco/eco.mk

.PHONY: all ci function function-slice function-engine early place signoff help

all: help

help:
	@echo "make ci            checks run on every landing (about 20 minutes)"
	@echo "make function      sign-off of the RTL and bench at both levels"
	@echo "make place         both levels through placement, with their reports"
	@echo "make signoff       both levels to GDS, every sign-off check, revision 2 and the hand-off views"
	@echo "make signoff-r2    revision 2 ECO of both levels on the routed first revision, and its sign-off"
	@echo "make handoff       GDS, LEF, Liberty, netlist, SPEF and SDC of both levels and revisions"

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
	$(MAKE) check-reset-unknown check-latency check-saturation
	$(MAKE) slice-check-floorplan-fault check-own-fails check-release-variant-fails check-saturation-fails

place: slice-place engine-views engine-place engine-report

# Both levels from a clean checkout to GDS, then every sign-off check and the own checks
signoff: check-release-variant
	$(MAKE) slice-finish SLICE_VARIANT=$(SLICE_RELEASE_VARIANT)
	$(MAKE) slice-eco SLICE_VARIANT=$(SLICE_RELEASE_VARIANT)
	$(MAKE) slice-views SLICE_VARIANT=$(SLICE_RELEASE_VARIANT)_eco SLICE_VIEWS_DEPS=
	$(MAKE) engine-finish
	$(MAKE) engine-eco
	$(MAKE) engine-eco-route ENGINE_VARIANT=base_eco ENGINE_ROUTE_ECO_VARIANT=base_eco_drc ENGINE_ROUTE_ECO_REPAIR=0 \
		ENGINE_ROUTE_ECO_DRC_REPORT=$(ENGINE_WORK)/reports/asap7/transit_engine/base/5_route_drc.rpt
	$(MAKE) engine-eco ENGINE_VARIANT=base_eco_drc
	signoff run signoff/transit_slice.toml -j 8 --out build/signoff/transit_slice
	signoff run signoff/transit_engine.toml -j 8 --out build/signoff/transit_engine
	$(MAKE) -k check-reset-unknown check-latency check-saturation check-cells check-scan-shift flat-timing \
		slice-check-floorplan engine-check-floorplan SLICE_VARIANT=$(SLICE_RELEASE_VARIANT) \
		CELLS_SLICE_DB=build/transit_slice/results/asap7/transit_slice/$(SLICE_RELEASE_VARIANT)_eco/6_final.odb \
		CELLS_ENGINE_DB=build/transit_engine/results/asap7/transit_engine/$(ENGINE_RELEASE_VARIANT)/6_final.odb
	$(MAKE) signoff-r2
	$(MAKE) handoff

# Revision 2: the ECO of each level on its routed first-revision database, the change limits,
# then both levels' sign-off in the revision's own mode
.PHONY: signoff-r2
signoff-r2:
	$(MAKE) slice-eco-r2
	$(MAKE) engine-eco-r2 ENGINE_VARIANT=$(ENGINE_RELEASE_VARIANT)
	$(MAKE) -k check-eco-r2 check-eco-r2-fails ENGINE_VARIANT=$(ENGINE_RELEASE_VARIANT)
	signoff run signoff/transit_slice_r2.toml -j 8 --out build/signoff/transit_slice_r2
	signoff run signoff/transit_engine_r2.toml -j 8 --out build/signoff/transit_engine_r2

ci:
	$(MAKE) -j 3 function-slice function-engine ci-checks

# The sign-off configurations must name the release variant's files
.PHONY: check-release-variant
check-release-variant:
	@grep -q '^slice = "$(SLICE_RELEASE_VARIANT)_eco"$$' signoff/transit_slice.toml || \
		{ echo "check-release-variant: signoff/transit_slice.toml does not name $(SLICE_RELEASE_VARIANT)_eco"; exit 1; }
	@for config in signoff/transit_engine.toml; do \
		grep -q "transit_slice/$(SLICE_RELEASE_VARIANT)_eco/" $$config || \
			{ echo "check-release-variant: $$config does not name $(SLICE_RELEASE_VARIANT)_eco"; exit 1; }; \
		if grep -E "transit_slice/[a-z0-9_]+/" $$config | grep -v "transit_slice/$(SLICE_RELEASE_VARIANT)_eco/"; then \
			echo "check-release-variant: $$config names another slice variant"; exit 1; fi; \
	done
	@for config in signoff/transit_engine.toml signoff/transit_engine_r2.toml; do \
		grep -q '^engine = "$(ENGINE_RELEASE_VARIANT)"$$' $$config || \
			{ echo "check-release-variant: $$config does not name the top's $(ENGINE_RELEASE_VARIANT)"; exit 1; }; \
	done
	@echo "check-release-variant: the configurations name $(SLICE_RELEASE_VARIANT)_eco and $(ENGINE_RELEASE_VARIANT)"

# The check must fail when the variable names a variant that the configurations do not
.PHONY: check-release-variant-fails
check-release-variant-fails:
	@if $(MAKE) --no-print-directory check-release-variant SLICE_RELEASE_VARIANT=unnamed; then \
		echo "check-release-variant-fails: the check passed on a variant that no configuration names"; exit 1; \
	else echo "check-release-variant-fails: the check failed on the unnamed variant, as it must"; fi
	@if $(MAKE) --no-print-directory check-release-variant ENGINE_RELEASE_VARIANT=unnamed; then \
		echo "check-release-variant-fails: the check passed on a top variant that no configuration names"; exit 1; \
	else echo "check-release-variant-fails: the check failed on the unnamed top variant, as it must"; fi
