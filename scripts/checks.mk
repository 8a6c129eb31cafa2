# Own checks of the engine's targets

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK := $(CHECKS_ROOT)/build/checks
CHECKS_SLICE_RESULTS := $(CHECKS_ROOT)/build/transit_slice/results/asap7/transit_slice/base
CHECKS_OPENROAD := openroad -exit -no_splash -threads 2

# Either database can be named on the command line, and each defaults to its level's newest
CELLS_SLICE_DB ?=
CELLS_ENGINE_DB ?=

.PHONY: check-reset-unknown check-latency check-cells check-own-fails

check-reset-unknown:
	cd $(CHECKS_ROOT) && scripts/check_reset_unknown.sh

check-latency:
	cd $(CHECKS_ROOT) && scripts/check_latency.sh

check-cells:
	cd $(CHECKS_ROOT) && CELLS_SLICE_DB=$(CELLS_SLICE_DB) CELLS_ENGINE_DB=$(CELLS_ENGINE_DB) \
		$(CHECKS_OPENROAD) scripts/check_cells.tcl

# Run every check on its planted fault
# A case counts as caught only when the check exits non-zero and prints the failure that the
# fault should cause, so that a crash or a missing file is not taken for a catch.
# Flat timing reads a netlist and parasitics written from the slice database with ideal clocks,
# because in CI the slice is only placed and has neither a clock tree nor a routed SPEF.
CHECKS_FAULT_SOURCE = $(firstword $(wildcard $(CHECKS_SLICE_RESULTS)/6_final.odb $(CHECKS_SLICE_RESULTS)/5_route.odb \
	$(CHECKS_SLICE_RESULTS)/4_cts.odb $(CHECKS_SLICE_RESULTS)/3_place.odb))

check-own-fails:
	@mkdir -p $(CHECKS_WORK)
	@cd $(CHECKS_ROOT); missed=0; \
	expect_failure() { \
		name=$$1; status=$$2; log=$$3; pattern=$$4; \
		grep -E "^(ERROR|FAIL|flat-timing: FAIL)" $$log | head -5; \
		if [ $$status -ne 0 ] && grep -q -E "$$pattern" $$log; then \
			echo "check-own-fails: $$name failed on its fault, as it must"; \
		else \
			echo "check-own-fails: $$name was not caught (exit status $$status, see $$log)"; \
			missed=$$((missed + 1)); \
		fi; \
	}; \
	echo "check-own-fails: reset check on an APB front end without a PREADY reset"; \
	scripts/check_reset_unknown.sh tests/cases/reset_unknown_pready.patch > $(CHECKS_WORK)/fault_reset_unknown.log 2>&1; \
	expect_failure check-reset-unknown $$? $(CHECKS_WORK)/fault_reset_unknown.log "^ERROR apb_pready is x"; \
	echo "check-own-fails: latency check with three more stages on result bus 5"; \
	scripts/check_latency.sh tests/cases/latency_result_stages.patch > $(CHECKS_WORK)/fault_latency.log 2>&1; \
	expect_failure check-latency $$? $(CHECKS_WORK)/fault_latency.log "^ERROR .*pipeline 5 result 9 cycles"; \
	echo "check-own-fails: cell check on a slice with most cells swapped to SLVT"; \
	if [ -n "$(CHECKS_FAULT_SOURCE)" ] && FAULT_SOURCE_DB=$(CHECKS_FAULT_SOURCE) FAULT_TARGET_DB=$(CHECKS_WORK)/cells/transit_slice_slvt.odb \
			$(CHECKS_OPENROAD) tests/cases/cells_slvt_swap.tcl > $(CHECKS_WORK)/fault_cells_build.log 2>&1; then \
		grep "^swapped" $(CHECKS_WORK)/fault_cells_build.log; \
		CELLS_SLICE_DB=$(CHECKS_WORK)/cells/transit_slice_slvt.odb $(CHECKS_OPENROAD) scripts/check_cells.tcl \
			> $(CHECKS_WORK)/fault_cells.log 2>&1; \
		expect_failure check-cells $$? $(CHECKS_WORK)/fault_cells.log "^FAIL transit_slice SLVT share"; \
	else \
		echo "check-own-fails: no slice database to plant the SLVT fault in"; \
		missed=$$((missed + 1)); \
	fi; \
	echo "check-own-fails: cell check with the top's database missing"; \
	CELLS_ENGINE_DB=$(CHECKS_WORK)/cells/absent.odb $(CHECKS_OPENROAD) scripts/check_cells.tcl \
		> $(CHECKS_WORK)/fault_cells_missing.log 2>&1; \
	expect_failure check-cells $$? $(CHECKS_WORK)/fault_cells_missing.log "^FAIL transit_engine database .* does not exist"; \
	echo "check-own-fails: scan chain order with a functional input moved"; \
	if [ -n "$(CHECKS_FAULT_SOURCE)" ]; then \
		SCAN_ORDER_DB=$(CHECKS_FAULT_SOURCE) SCAN_ORDER_FAULT=tests/cases/scan_order_moved_input.tcl \
			$(CHECKS_OPENROAD) tests/scan_order_fault.tcl > $(CHECKS_WORK)/fault_scan_order.log 2>&1; \
		expect_failure scan-order $$? $(CHECKS_WORK)/fault_scan_order.log "FLW-0925\] the chain order moved 1 functional"; \
	else \
		echo "check-own-fails: no slice database to plant the scan order fault in"; \
		missed=$$((missed + 1)); \
	fi; \
	echo "check-own-fails: flat timing of the placed slice with a 300 ps clock"; \
	if [ -n "$(CHECKS_FAULT_SOURCE)" ] && FAULT_SOURCE_DB=$(CHECKS_FAULT_SOURCE) \
			FAULT_NETLIST=$(CHECKS_WORK)/flat_timing/transit_slice.v FAULT_SPEF=$(CHECKS_WORK)/flat_timing/transit_slice.spef \
			$(CHECKS_OPENROAD) tests/cases/flat_timing_placed_slice.tcl > $(CHECKS_WORK)/fault_flat_timing_build.log 2>&1; then \
		grep "^placed-slice: wrote" $(CHECKS_WORK)/fault_flat_timing_build.log; \
		FLAT_REVISION=r1 FLAT_CLOCKS=ideal FLAT_WORK=$(CHECKS_WORK)/flat_timing FLAT_SLICE_NETLIST=$(CHECKS_WORK)/flat_timing/transit_slice.v \
			FLAT_SLICE_SPEF=$(CHECKS_WORK)/flat_timing/transit_slice.spef FLAT_FUNCTIONAL_SDC=tests/cases/flat_timing_fast_clock.sdc \
			scripts/flat_timing.sh slice > $(CHECKS_WORK)/fault_flat_timing.log 2>&1; \
		expect_failure flat-timing $$? $(CHECKS_WORK)/fault_flat_timing.log "^flat-timing: FAIL, transit_slice func SS setup -[0-9]+\.[0-9] ps$$"; \
	else \
		echo "check-own-fails: no slice database to derive the flat timing fault from"; \
		missed=$$((missed + 1)); \
	fi; \
	if [ $$missed -ne 0 ]; then echo "check-own-fails: FAIL, $$missed faults not caught"; exit 1; fi; \
	echo "check-own-fails: PASS, every check failed on its fault"

# Counter saturation run, outside sign-off because the bench preloads a counter
.PHONY: check-saturation check-saturation-fails
check-saturation:
	cd $(CHECKS_ROOT) && tests/run_bench.sh saturation

# The directed runs must fail on their planted faults
check-saturation-fails:
	@mkdir -p $(CHECKS_WORK)
	@cd $(CHECKS_ROOT); missed=0; \
	for case in saturation:saturation_no_error saturation:saturation_drained bucket_collision:remap_hold_gate \
		scrub_insert:scrub_write_compare scrub_insert:scrub_empty_ageing reset_core:reset_armed_in_init \
		reset_core:reset_response_cleared reset_core:not_live_error_kept; do \
		test_name=$${case%%:*}; patch=tests/cases/$${case#*:}.patch; \
		if tests/run_bench.sh $$test_name $$patch > $(CHECKS_WORK)/bench_$${case#*:}.log 2>&1; then \
			echo "check-saturation-fails: $$test_name passed on $$patch"; missed=$$((missed + 1)); \
		elif grep -q "run-bench: FAIL (exit status" $(CHECKS_WORK)/bench_$${case#*:}.log; then \
			echo "check-saturation-fails: $$test_name failed on $$patch, as it must"; \
		else \
			echo "check-saturation-fails: $$test_name did not run on $$patch"; missed=$$((missed + 1)); \
		fi; \
	done; \
	test $$missed -eq 0
