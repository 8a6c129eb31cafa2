# Transit slice hardening

SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
SLICE_WORK := $(SLICE_ROOT)/build/transit_slice
SLICE_VARIANT ?= base
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/transit_slice/$(SLICE_VARIANT)

# DFFHQx4 has no scan twin, and the platform's own list would replace one set in config.mk.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Run the flow serially. Its 2_1_floorplan.sdc has no rule of its own, so under a parallel
# make the floorplan copy can be asked for before the floorplan step has written it.
SLICE_ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(SLICE_ROOT)/flow/slice/config.mk \
	WORK_HOME=$(SLICE_WORK) \
	FLOW_VARIANT=$(SLICE_VARIANT) \
	NUM_CORES=8 \
	DONT_USE_CELLS='$(SLICE_DONT_USE)'

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-finish
.PHONY: slice-check-floorplan slice-check-floorplan-fault slice-check-supply-fault
.PHONY: slice-early slice-ci slice-clean slice-views

slice-synth:
	$(SLICE_ORFS) synth

slice-floorplan:
	$(SLICE_ORFS) floorplan

slice-place:
	$(SLICE_ORFS) place

slice-cts:
	$(SLICE_ORFS) cts

slice-route:
	$(SLICE_ORFS) route

slice-finish:
	$(SLICE_ORFS) finish

# Rebuild from the power grid to GDS on the variant's own synthesis, floorplan and macro row.
# The steps run unconditionally, so that an edit of a later hook or setting takes effect.
.PHONY: slice-regrid
slice-regrid:
	$(SLICE_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-place do-cts do-route do-finish do-gds

# Timing ECO on the routed slice
# Cells on the last setup or hold misses change threshold flavor only, which moves no cell or
# wire. The final report and the GDS are then rebuilt in a variant of their own.
SLICE_ECO_VARIANT ?= $(SLICE_VARIANT)_eco
SLICE_ECO_RESULTS := $(SLICE_WORK)/results/asap7/transit_slice/$(SLICE_ECO_VARIANT)
SLICE_ECO_LOGS := $(SLICE_WORK)/logs/asap7/transit_slice/$(SLICE_ECO_VARIANT)

.PHONY: slice-eco
slice-eco:
	@test -f $(SLICE_RESULTS)/6_final.odb -a -f $(SLICE_RESULTS)/6_final.spef || \
		{ echo "slice-eco: no routed slice with parasitics under $(SLICE_RESULTS)"; exit 1; }
	mkdir -p $(SLICE_ECO_RESULTS) $(SLICE_ECO_LOGS)
	cp -p $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc $(SLICE_ECO_RESULTS)/
	cp -p $(SLICE_RESULTS)/6_final.sdc $(SLICE_ECO_RESULTS)/6_1_fill.sdc
	cp -p $(SLICE_RESULTS)/6_final.sdc $(SLICE_ECO_RESULTS)/6_final.sdc
	cd $(SLICE_ROOT) && ECO_DB=$(SLICE_RESULTS)/6_final.odb ECO_SPEF=$(SLICE_RESULTS)/6_final.spef \
		ECO_SDC=constraints/transit_slice_flow.sdc ECO_OUT=$(SLICE_ECO_RESULTS)/6_1_fill.odb \
		ECO_SETUP_TARGET=3 ECO_HOLD_FLOOR=3 FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_splash -threads 8 flow/slice/eco.tcl 2>&1 | tee $(SLICE_ECO_LOGS)/7_eco.log; \
		test $${PIPESTATUS[0]} -eq 0
	$(SLICE_ORFS) FLOW_VARIANT=$(SLICE_ECO_VARIANT) do-6_report do-gds

# Hand-off views of the routed slice for the top, each corner in an openroad session of its own.
# They are written beside the run and moved into build/views together once all three exist.
SLICE_VIEWS ?= $(SLICE_ROOT)/build/views
SLICE_VIEWS_STAGE := $(SLICE_RESULTS)/views
SLICE_VIEWS_DEPS ?= slice-finish

slice-views: $(SLICE_VIEWS_DEPS)
	@test -f $(SLICE_RESULTS)/6_final.odb -a -f $(SLICE_RESULTS)/6_final.spef || \
		{ echo "slice-views: no routed slice with parasitics under $(SLICE_RESULTS)"; exit 1; }
	rm -rf $(SLICE_VIEWS_STAGE) && mkdir -p $(SLICE_VIEWS_STAGE) $(SLICE_VIEWS)
	grep -v '^ *set_driving_cell' $(SLICE_ROOT)/constraints/transit_slice.sdc > $(SLICE_VIEWS_STAGE)/transit_slice_views.sdc
	for corner in SS TT FF; do \
		cd $(SLICE_ROOT) && VIEW_CORNER=$$corner VIEW_DB=$(SLICE_RESULTS)/6_final.odb \
			VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef VIEW_SDC=$(SLICE_VIEWS_STAGE)/transit_slice_views.sdc \
			VIEW_DIR=$(SLICE_VIEWS_STAGE) openroad -exit -no_splash -threads 4 flow/slice/views.tcl \
			> $(SLICE_VIEWS_STAGE)/transit_slice_$$corner.log 2>&1 || { tail -20 $(SLICE_VIEWS_STAGE)/transit_slice_$$corner.log; exit 1; }; \
		grep -q "^Slice views: wrote .*_$$corner.lib" $(SLICE_VIEWS_STAGE)/transit_slice_$$corner.log || exit 1; \
		echo "slice-views: wrote the $$corner view"; \
	done
	test -s $(SLICE_VIEWS_STAGE)/transit_slice.lef
	@# A view whose content is unchanged keeps its date, so that the top's flow, which make
	@# judges by dates, is not redone from synthesis for an identical view.
	for view in $(SLICE_VIEWS_STAGE)/*; do \
		name=$$(basename $$view); \
		if cmp -s $$view $(SLICE_VIEWS)/$$name; then \
			echo "slice-views: $$name unchanged"; rm -f $$view; \
		else \
			mv -f $$view $(SLICE_VIEWS)/$$name && echo "slice-views: $$name written"; \
		fi; \
	done
	@echo "slice-views: the LEF and the SS, TT and FF views of $(SLICE_RESULTS) are in $(SLICE_VIEWS)"

SLICE_CHECK_ENV = SLICE_RESULTS=$(SLICE_RESULTS) SLICE_CONFIG=flow/slice/config.mk
SLICE_CHECK = openroad -exit -no_splash -threads 4 scripts/check_slice_floorplan.tcl

slice-check-floorplan:
	cd $(SLICE_ROOT) && $(SLICE_CHECK_ENV) $(SLICE_CHECK)

# The check must refuse a flipped macro and two swapped pins
slice-check-floorplan-fault:
	cd $(SLICE_ROOT) && $(SLICE_CHECK_ENV) SLICE_MUTATION=tests/cases/slice_floorplan_bad_macro_and_pins.tcl \
		$(SLICE_CHECK) > $(SLICE_WORK)/check_fault.log 2>&1; \
		status=$$?; cat $(SLICE_WORK)/check_fault.log; test $$status -eq 1 && \
		grep -q "^FAIL  u_bucket is MY, planned R0" $(SLICE_WORK)/check_fault.log && \
		grep -q "^FAIL  port order differs at position 0" $(SLICE_WORK)/check_fault.log

# The placed supply check must stop on a macro cut from VDD
slice-check-supply-fault:
	cd $(SLICE_ROOT) && echo "read_db $(SLICE_RESULTS)/3_place.odb; \
		source tests/cases/slice_supply_cut_macro.tcl; source flow/slice/post_place.tcl" \
		> $(SLICE_WORK)/supply_fault.tcl && \
		openroad -exit -no_splash -threads 4 $(SLICE_WORK)/supply_fault.tcl > $(SLICE_WORK)/supply_fault.log 2>&1; \
		status=$$?; grep "Removed\|PSM-00[0-9]*\]" $(SLICE_WORK)/supply_fault.log | head -5; \
		test $$status -ne 0 && grep -q "ERROR PSM-0069" $(SLICE_WORK)/supply_fault.log

slice-early:
	cd $(SLICE_ROOT) && signoff run signoff/transit_slice.toml --early $(SLICE_RESULTS)/3_place.odb

# Placement, the floorplan check and the early sign-off, in that order
slice-ci: slice-place
	cd $(SLICE_ROOT) && $(SLICE_CHECK_ENV) $(SLICE_CHECK)
	cd $(SLICE_ROOT) && signoff run signoff/transit_slice.toml --early $(SLICE_RESULTS)/3_place.odb

slice-clean:
	rm -rf $(SLICE_WORK)/logs $(SLICE_WORK)/objects $(SLICE_WORK)/reports $(SLICE_WORK)/results
