# Revision 2 ECO on the routed slice and top

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_THREADS ?= 4

# Frozen databases
# The slice's frozen database is its release variant after the first revision's timing ECO,
# and the top's is the routed top of ENGINE_VARIANT.
SLICE_R2_FROZEN ?= $(ECO_ROOT)/build/transit_slice/results/asap7/transit_slice/$(SLICE_RELEASE_VARIANT)_eco
ENGINE_R2_FROZEN ?= $(ECO_ROOT)/build/transit_engine/results/asap7/transit_engine/$(ENGINE_VARIANT)
ENGINE_R2_SYNTH ?= $(ENGINE_R2_FROZEN)/1_2_yosys.v

# Revision 2 variants and views
SLICE_R2_VARIANT ?= $(SLICE_RELEASE_VARIANT)_r2
SLICE_R2_RESULTS := $(ECO_ROOT)/build/transit_slice/results/asap7/transit_slice/$(SLICE_R2_VARIANT)
SLICE_R2_LOGS := $(ECO_ROOT)/build/transit_slice/logs/asap7/transit_slice/$(SLICE_R2_VARIANT)
SLICE_R2_VIEWS ?= $(ECO_ROOT)/build/views_r2
ENGINE_R2_VARIANT ?= $(ENGINE_VARIANT)_r2
ENGINE_R2_RESULTS := $(ECO_ROOT)/build/transit_engine/results/asap7/transit_engine/$(ENGINE_R2_VARIANT)
ENGINE_R2_LOGS := $(ECO_ROOT)/build/transit_engine/logs/asap7/transit_engine/$(ENGINE_R2_VARIANT)
ENGINE_R2_ROUTE_DB := $(ENGINE_R2_RESULTS)/7_eco_r2_grt.odb
ENGINE_R2_STOPPED_PINS := $(ENGINE_R2_RESULTS)/7_eco_r2_stopped_pins.txt

# Result buses from west to east at the east end of the top's south edge
ENGINE_R2_PIN_ORDER ?= 0 1 2 3 4 5 6 7

ECO_SLICE_FILL_CELLS = $(shell $(SLICE_ORFS) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')
ECO_OPENROAD = openroad -exit -no_splash -threads $(ECO_THREADS)
# The top's ECO routes over the whole die, as the routed ECO stage does, so it takes the top's
# pinned thread count; at 4 threads its detailed route would take about three times as long.
ENGINE_R2_OPENROAD = openroad -exit -no_splash -threads $(ENGINE_CORES)

.PHONY: slice-eco-r2 slice-views-r2 engine-eco-r2 check-eco-r2 check-eco-r2-fails

# One openroad session a corner, so that each view gets its own corner's clock-to-output
define slice_views_r2
	@test -f $(SLICE_R2_RESULTS)/6_final.odb -a -f $(SLICE_R2_RESULTS)/6_final.spef || \
		{ echo "slice-views-r2: no revision 2 slice under $(SLICE_R2_RESULTS)"; exit 1; }
	mkdir -p $(SLICE_R2_VIEWS)
	grep -v '^ *set_driving_cell' $(ECO_ROOT)/constraints/transit_slice_r2.sdc > $(SLICE_R2_VIEWS)/transit_slice_views.sdc
	for corner in SS TT FF; do \
		cd $(ECO_ROOT) && VIEW_CORNER=$$corner VIEW_DB=$(SLICE_R2_RESULTS)/6_final.odb VIEW_DIR=$(SLICE_R2_VIEWS) \
			FLOW_HOME=$(FLOW_HOME) $(ECO_OPENROAD) flow/engine/slice_views.tcl \
			> $(SLICE_R2_VIEWS)/transit_slice_$$corner.log 2>&1 || { tail -20 $(SLICE_R2_VIEWS)/transit_slice_$$corner.log; exit 1; }; \
		grep -q "^Slice views: wrote .*_$$corner.lib" $(SLICE_R2_VIEWS)/transit_slice_$$corner.log || exit 1; \
		echo "slice-views-r2: wrote the $$corner view from $(SLICE_R2_RESULTS)/6_final.odb"; \
	done
	test -s $(SLICE_R2_VIEWS)/transit_slice.lef
endef

# Slice ECO, its final report and GDS, then its views
slice-eco-r2:
	@test -f $(SLICE_R2_FROZEN)/6_final.odb -a -f $(SLICE_R2_FROZEN)/6_final.spef || \
		{ echo "slice-eco-r2: no routed slice with parasitics under $(SLICE_R2_FROZEN)"; exit 1; }
	mkdir -p $(SLICE_R2_RESULTS) $(SLICE_R2_LOGS)
	cp -p $(SLICE_R2_FROZEN)/1_2_yosys.v $(SLICE_R2_FROZEN)/1_2_yosys.sdc $(SLICE_R2_RESULTS)/
	cd $(ECO_ROOT) && ECO_DB=$(SLICE_R2_FROZEN)/6_final.odb ECO_SPEF=$(SLICE_R2_FROZEN)/6_final.spef \
		ECO_SDC=constraints/transit_slice_r2.sdc ECO_OUT=$(SLICE_R2_RESULTS)/6_1_fill.odb \
		ECO_OUT_SDC=$(SLICE_R2_RESULTS)/6_1_fill.sdc ECO_SETUP_TARGET=3 ECO_HOLD_FLOOR=8 \
		FLOW_HOME=$(FLOW_HOME) DONT_USE_CELLS='$(SLICE_DONT_USE)' FILL_CELLS='$(ECO_SLICE_FILL_CELLS)' \
		MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M6 \
		$(ECO_OPENROAD) eco/transit_slice_r2.tcl 2>&1 | tee $(SLICE_R2_LOGS)/7_eco_r2.log; \
		test $${PIPESTATUS[0]} -eq 0
	$(SLICE_ORFS) FLOW_VARIANT=$(SLICE_R2_VARIANT) NUM_CORES=$(ECO_THREADS) do-6_report do-gds
	$(slice_views_r2)

slice-views-r2:
	$(slice_views_r2)

# Top ECO on the slice's revision 2 views, then its final report and GDS
# The edit session writes the globally routed top, and the detailed route runs in sessions of its
# own on that database. A route session that stops on pins without access points (DRT-1231) adds
# them to a list and exits with status 3. It is then run again, at most three more times, and each
# run opens the nets of the listed pins before it routes.
ENGINE_R2_ROUTE_ATTEMPTS := 1 2 3 4

# The result paths are repaired on placement estimates of their moved and new nets, before their
# global route. On their own global routes the result ports then lost 26.2 ps against those
# estimates (+10.3 ps repaired at a 10 ps margin, -15.9 ps on the global routes, top revision 2
# probe 1), so the setup margin takes that loss and 10 ps besides.
ENGINE_R2_SETUP_MARGIN ?= 40

engine-eco-r2:
	@test -f $(ENGINE_R2_FROZEN)/6_final.odb -a -f $(ENGINE_R2_FROZEN)/6_final.spef || \
		{ echo "engine-eco-r2: no routed top with parasitics under $(ENGINE_R2_FROZEN)"; exit 1; }
	@test -f $(SLICE_R2_VIEWS)/transit_slice_SS.lib -a -f $(SLICE_R2_VIEWS)/transit_slice_FF.lib \
		-a -f $(SLICE_R2_VIEWS)/transit_slice.lef -a -f $(SLICE_R2_RESULTS)/6_final.gds || \
		{ echo "engine-eco-r2: no revision 2 slice views in $(SLICE_R2_VIEWS); run make slice-eco-r2"; exit 1; }
	mkdir -p $(ENGINE_R2_RESULTS) $(ENGINE_R2_LOGS)
	cp -p $(ENGINE_R2_SYNTH) $(ENGINE_R2_RESULTS)/1_2_yosys.v
	rm -f $(ENGINE_R2_ROUTE_DB) $(ENGINE_R2_STOPPED_PINS) $(ENGINE_R2_RESULTS)/6_1_fill.odb \
		$(ENGINE_R2_LOGS)/7_eco_r2_route_*.log
	cd $(ECO_ROOT) && ECO_DB=$(ENGINE_R2_FROZEN)/6_final.odb ECO_SPEF=$(ENGINE_R2_FROZEN)/6_final.spef \
		ECO_SDC=constraints/transit_engine_r2.sdc ECO_SLICE_VIEWS=$(SLICE_R2_VIEWS) \
		ECO_PIN_ORDER='$(ENGINE_R2_PIN_ORDER)' ECO_ROUTE_DB=$(ENGINE_R2_ROUTE_DB) \
		ECO_OUT_SDC=$(ENGINE_R2_RESULTS)/6_1_fill.sdc ECO_SETUP_MARGIN=$(ENGINE_R2_SETUP_MARGIN) ECO_HOLD_MARGIN=5 \
		FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DONT_USE_CELLS='$(ENGINE_DONT_USE)' \
		MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
		$(ENGINE_R2_OPENROAD) eco/transit_engine_r2.tcl 2>&1 | tee $(ENGINE_R2_LOGS)/7_eco_r2.log; \
		test $${PIPESTATUS[0]} -eq 0
	cd $(ECO_ROOT) && for attempt in $(ENGINE_R2_ROUTE_ATTEMPTS); do \
		ECO_ROUTE_LABEL="Top r2 ECO route" ECO_ROUTE_ATTEMPT=$$attempt ECO_ROUTE_DB=$(ENGINE_R2_ROUTE_DB) \
			ECO_ROUTE_STOPPED_PINS=$(ENGINE_R2_STOPPED_PINS) ECO_ROUTE_END_ITERATION=$(ENGINE_ROUTE_ECO_END_ITERATION) \
			ECO_OUT=$(ENGINE_R2_RESULTS)/6_1_fill.odb \
			ECO_GRT_LAYERS=flow/engine/grt_layers.tcl \
			FLOW_HOME=$(FLOW_HOME) FILL_CELLS='$(ENGINE_FILL_CELLS)' \
			MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
			$(ENGINE_R2_OPENROAD) flow/common/incremental_route.tcl 2>&1 | tee $(ENGINE_R2_LOGS)/7_eco_r2_route_$$attempt.log; \
		status=$${PIPESTATUS[0]}; \
		test $$status -eq 0 && break; \
		test $$status -eq 3 || { echo "engine-eco-r2: route attempt $$attempt failed with status $$status"; exit 1; }; \
		echo "engine-eco-r2: route attempt $$attempt stopped on pins without access points"; \
	done; \
	test -f $(ENGINE_R2_RESULTS)/6_1_fill.odb || \
		{ echo "engine-eco-r2: detailed routing stopped in all $(words $(ENGINE_R2_ROUTE_ATTEMPTS)) attempts"; exit 1; }
	$(ENGINE_ORFS) FLOW_VARIANT=$(ENGINE_R2_VARIANT) NUM_CORES=$(ENGINE_CORES) SLICE_VIEWS=$(SLICE_R2_VIEWS) \
		ADDITIONAL_GDS=$(SLICE_R2_RESULTS)/6_final.gds do-6_report do-gds

# Change limits of each level against its frozen database
ECO_CHECK = $(ECO_OPENROAD) scripts/check_eco_changes.tcl

check-eco-r2:
	cd $(ECO_ROOT) && CHECK_FROZEN_DB=$(SLICE_R2_FROZEN)/6_final.odb CHECK_ECO_DB=$(SLICE_R2_RESULTS)/6_final.odb \
		CHECK_LIMIT_PCT=3 CHECK_MOVABLE_PINS= FLOW_HOME=$(FLOW_HOME) $(ECO_CHECK)
	cd $(ECO_ROOT) && CHECK_FROZEN_DB=$(ENGINE_R2_FROZEN)/6_final.odb CHECK_ECO_DB=$(ENGINE_R2_RESULTS)/6_final.odb \
		CHECK_LIMIT_PCT=12 CHECK_MOVABLE_PINS='res*' FLOW_HOME=$(FLOW_HOME) $(ECO_CHECK)

# The check must pass on the frozen slice against itself, and fail once a flop is added and the
# clock pin moved
check-eco-r2-fails:
	@mkdir -p $(ECO_ROOT)/build/checks
	cd $(ECO_ROOT) && CHECK_FROZEN_DB=$(SLICE_R2_FROZEN)/6_final.odb CHECK_ECO_DB=$(SLICE_R2_FROZEN)/6_final.odb \
		CHECK_LIMIT_PCT=3 CHECK_MOVABLE_PINS= FLOW_HOME=$(FLOW_HOME) $(ECO_CHECK) > build/checks/eco_changes_clean.log 2>&1 || \
		{ grep -E "^(FAIL|ECO change check)" build/checks/eco_changes_clean.log; \
		  echo "check-eco-r2-fails: the check failed on the unchanged slice"; exit 1; }
	cd $(ECO_ROOT) && CHECK_FROZEN_DB=$(SLICE_R2_FROZEN)/6_final.odb CHECK_ECO_DB=$(SLICE_R2_FROZEN)/6_final.odb \
		CHECK_LIMIT_PCT=3 CHECK_MOVABLE_PINS= CHECK_EDIT=tests/cases/eco_added_flop_moved_pin.tcl FLOW_HOME=$(FLOW_HOME) \
		$(ECO_CHECK) > build/checks/eco_changes_fault.log 2>&1; \
		status=$$?; grep -E "^(FAIL|ECO change check)" build/checks/eco_changes_fault.log; \
		test $$status -ne 0 || { echo "check-eco-r2-fails: the check passed"; exit 1; }; \
		for item in "flop added: eco_fault_flop" "pin moved clk:"; do \
			grep -q "^FAIL $$item" build/checks/eco_changes_fault.log || \
				{ echo "check-eco-r2-fails: '$$item' was not reported"; exit 1; }; \
		done; \
		echo "check-eco-r2-fails: the check failed on both planted faults"
