# Transit engine build targets

ENGINE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ENGINE_WORK := $(ENGINE_ROOT)/build/transit_engine
ENGINE_VARIANT ?= base
ENGINE_RESULTS := $(ENGINE_WORK)/results/asap7/transit_engine/$(ENGINE_VARIANT)
ENGINE_VIEWS := $(ENGINE_ROOT)/build/views
ENGINE_SLICE_RESULTS := $(ENGINE_ROOT)/build/transit_slice/results/asap7/transit_slice/base

# The latest slice database gives the abstract: routed once it exists, placed before that.
ENGINE_SLICE_DB ?= $(firstword $(wildcard $(ENGINE_SLICE_RESULTS)/6_final.odb $(ENGINE_SLICE_RESULTS)/5_route.odb \
	$(ENGINE_SLICE_RESULTS)/4_cts.odb $(ENGINE_SLICE_RESULTS)/3_place.odb))

# DFFHQx4 has no scan twin, and the platform's own list would replace one set in config.mk.
ENGINE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Threads of every top stage. The top's detailed routing is most of its run, so it takes the
# cores that the slice leaves once the slice is routed; results repeat at this count only.
ENGINE_CORES ?= 12

# Run the flow serially. Its 2_1_floorplan.sdc has no rule of its own, so under a parallel
# make the floorplan copy can be asked for before the floorplan step has written it.
ENGINE_ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ENGINE_ROOT)/flow/engine/config.mk \
	WORK_HOME=$(ENGINE_WORK) \
	FLOW_VARIANT=$(ENGINE_VARIANT) \
	NUM_CORES=$(ENGINE_CORES) \
	DONT_USE_CELLS='$(ENGINE_DONT_USE)'

.PHONY: engine-views engine-synth engine-floorplan engine-place engine-place-repair engine-cts engine-route
.PHONY: engine-finish engine-report
.PHONY: engine-check-floorplan engine-check-floorplan-fails engine-early engine-r2-trial engine-clean

engine-views:
	@test -n "$(ENGINE_SLICE_DB)" || { echo "engine-views: no slice database under $(ENGINE_SLICE_RESULTS)"; exit 1; }
	mkdir -p $(ENGINE_VIEWS)
	grep -v '^ *set_driving_cell' $(ENGINE_ROOT)/constraints/transit_slice.sdc > $(ENGINE_VIEWS)/transit_slice_views.sdc
	for corner in SS TT FF; do \
		cd $(ENGINE_ROOT) && VIEW_CORNER=$$corner VIEW_DB=$(ENGINE_SLICE_DB) VIEW_DIR=$(ENGINE_VIEWS) \
			openroad -exit -no_splash -threads 4 flow/engine/slice_views.tcl \
			> $(ENGINE_VIEWS)/transit_slice_$$corner.log 2>&1 || { tail -20 $(ENGINE_VIEWS)/transit_slice_$$corner.log; exit 1; }; \
		echo "engine-views: wrote the $$corner view from $(ENGINE_SLICE_DB)"; \
	done

engine-synth:
	$(ENGINE_ORFS) synth

engine-floorplan:
	$(ENGINE_ORFS) floorplan

engine-place:
	$(ENGINE_ORFS) place

# Setup repair at placement, ahead of the clock tree, to see what the placed top can reach
engine-place-repair: engine-place
	$(ENGINE_ORFS) place_repair_timing

engine-cts:
	$(ENGINE_ORFS) cts

# Rebuild the clock tree on the current placement, so that an edit of its hooks takes effect
.PHONY: engine-redo-cts
engine-redo-cts:
	$(ENGINE_ORFS) do-cts

# Global route alone, to be read before detailed routing starts
.PHONY: engine-grt
engine-grt:
	$(ENGINE_ORFS) grt

engine-route:
	$(ENGINE_ORFS) route

engine-finish:
	$(ENGINE_ORFS) finish

# ENGINE_STAGE=3_6_place_repair_timing reports the repaired placement
ENGINE_STAGE ?= 3_place

engine-report: engine-place
	cd $(ENGINE_ROOT) && ENGINE_RESULTS=$(ENGINE_RESULTS) ENGINE_VIEWS=$(ENGINE_VIEWS) ENGINE_STAGE=$(ENGINE_STAGE) \
		openroad -exit -no_splash -threads $(ENGINE_CORES) flow/engine/report_place.tcl > $(ENGINE_WORK)/$(ENGINE_STAGE)_report.log 2>&1 \
		|| { tail -20 $(ENGINE_WORK)/$(ENGINE_STAGE)_report.log; exit 1; }
	grep -E "^(Placement report|worst slack|tns)" $(ENGINE_WORK)/$(ENGINE_STAGE)_report.log
	cd $(ENGINE_ROOT) && QT_QPA_PLATFORM=offscreen IMAGE_DB=$(ENGINE_RESULTS)/$(ENGINE_STAGE).odb \
		IMAGE_PNG=$(ENGINE_WORK)/$(ENGINE_STAGE).png openroad -exit -no_splash flow/engine/layout_image.tcl

engine-check-floorplan: engine-place
	cd $(ENGINE_ROOT) && CHECK_DB=$(ENGINE_RESULTS)/3_place.odb \
		openroad -exit -no_splash -threads $(ENGINE_CORES) scripts/check_engine_floorplan.tcl

# The check must fail on the faults the case plants, each by its own item
engine-check-floorplan-fails: engine-place
	cd $(ENGINE_ROOT) && CHECK_DB=$(ENGINE_RESULTS)/3_place.odb CHECK_EDIT=tests/cases/engine_floorplan_faults.tcl \
		openroad -exit -no_splash -threads $(ENGINE_CORES) scripts/check_engine_floorplan.tcl > $(ENGINE_WORK)/check_faults.log 2>&1; \
		status=$$?; cat $(ENGINE_WORK)/check_faults.log | grep -E "^(FAIL|Floorplan check)"; \
		test $$status -ne 0 || { echo "engine-check-floorplan-fails: the check passed"; exit 1; }; \
		for item in orientation/u_slice5 channel/column1_rows order/2 edge/apb_; do \
			grep -q "^FAIL $$item" $(ENGINE_WORK)/check_faults.log || { echo "engine-check-floorplan-fails: $$item passed"; exit 1; }; \
		done; \
		echo "engine-check-floorplan-fails: the check failed on every planted fault"

engine-early: engine-place
	cd $(ENGINE_ROOT) && signoff run signoff/transit_engine.toml --early $(ENGINE_RESULTS)/3_place.odb

# Revision 2 trial: the first plan's pins and delays as the reference, then the east-end result pins
# ENGINE_TRIAL_STAGE=4_cts runs it on the built tree
ENGINE_R2_ORDER ?= 6 7 4 5 2 3 0 1
ENGINE_TRIAL_STAGE ?= 3_place
ENGINE_TRIAL_DIR ?= $(ENGINE_WORK)/r2_trial_$(ENGINE_TRIAL_STAGE)

engine-r2-trial: $(if $(filter 3_%,$(ENGINE_TRIAL_STAGE)),engine-place,engine-cts)
	mkdir -p $(ENGINE_TRIAL_DIR)
	for revision in r1 r2; do \
		cd $(ENGINE_ROOT) && ENGINE_RESULTS=$(ENGINE_RESULTS) ENGINE_VIEWS=$(ENGINE_VIEWS) ENGINE_REVISION=$$revision \
			ENGINE_R2_ORDER='$(ENGINE_R2_ORDER)' ENGINE_TRIAL_DIR=$(ENGINE_TRIAL_DIR) ENGINE_STAGE=$(ENGINE_TRIAL_STAGE) \
			openroad -exit -no_splash -threads $(ENGINE_CORES) flow/engine/r2_trial.tcl > $(ENGINE_TRIAL_DIR)/$$revision.log 2>&1 \
			|| { tail -20 $(ENGINE_TRIAL_DIR)/$$revision.log; exit 1; }; \
		grep -E "trial:|overflow|Total" $(ENGINE_TRIAL_DIR)/$$revision.log; \
	done

engine-clean:
	rm -rf $(ENGINE_WORK)/logs $(ENGINE_WORK)/objects $(ENGINE_WORK)/reports $(ENGINE_WORK)/results

# Timing ECO on the routed top
# Threshold flavors are swapped on the last setup misses, then back on any hold miss, with the
# slice views and the extracted parasitics loaded; no cell moves and no wire changes. The final
# report and the GDS are then rebuilt in a variant of their own. See flow/engine/eco_swap.tcl.
ENGINE_ECO_VARIANT ?= $(ENGINE_VARIANT)_eco
ENGINE_ECO_RESULTS := $(ENGINE_WORK)/results/asap7/transit_engine/$(ENGINE_ECO_VARIANT)
ENGINE_ECO_LOGS := $(ENGINE_WORK)/logs/asap7/transit_engine/$(ENGINE_ECO_VARIANT)

.PHONY: engine-eco
engine-eco:
	@test -f $(ENGINE_RESULTS)/6_final.odb -a -f $(ENGINE_RESULTS)/6_final.spef || \
		{ echo "engine-eco: no routed top with parasitics under $(ENGINE_RESULTS)"; exit 1; }
	mkdir -p $(ENGINE_ECO_RESULTS) $(ENGINE_ECO_LOGS)
	cp -p $(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_RESULTS)/1_2_yosys.sdc $(ENGINE_ECO_RESULTS)/
	cp -p $(ENGINE_RESULTS)/6_final.sdc $(ENGINE_ECO_RESULTS)/6_1_fill.sdc
	cp -p $(ENGINE_RESULTS)/6_final.sdc $(ENGINE_ECO_RESULTS)/6_final.sdc
	for phase in choose apply; do \
		cd $(ENGINE_ROOT) && ECO_PHASE=$$phase ECO_SWAP_LIST=$(ENGINE_ECO_RESULTS)/swaps.txt \
			ECO_DB=$(ENGINE_RESULTS)/6_final.odb ECO_SPEF=$(ENGINE_RESULTS)/6_final.spef \
			ECO_SDC=constraints/transit_engine.sdc ECO_OUT=$(ENGINE_ECO_RESULTS)/6_1_fill.odb \
			ECO_LIBS_SS=$(ENGINE_VIEWS)/transit_slice_SS.lib ECO_LIBS_FF=$(ENGINE_VIEWS)/transit_slice_FF.lib \
			ECO_SETUP_TARGET=3 ECO_HOLD_FLOOR=3 ECO_HOLD_THROUGH=10 FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
			DONT_USE_CELLS='$(ENGINE_DONT_USE)' MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
			openroad -exit -no_splash -threads $(ENGINE_CORES) flow/engine/eco_swap.tcl 2>&1 \
			| tee $(ENGINE_ECO_LOGS)/7_eco_$$phase.log; \
		test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	$(ENGINE_ORFS) FLOW_VARIANT=$(ENGINE_ECO_VARIANT) do-6_report do-gds

# Routed timing ECO on the top
# Buffers and resized cells on the setup and hold misses that extraction shows, legalized with the
# other cells locked, an incremental global route of the changed nets (flow/engine/eco_route.tcl),
# then their detailed route and fill in sessions of their own (flow/common/incremental_route.tcl),
# and the final report and the GDS, in a variant of their own. A detailed route that stops on a pin
# without an access point (DRT-1231) records the pin and ends with status 3; the next attempt opens
# that pin's net too. make signoff runs it without repair (ENGINE_ROUTE_ECO_REPAIR=0), which routes
# again only the nets of the router's last violations (top reroute 1: 19 markers to 0), and, when the
# router left none, passes the database on unchanged to its final report and GDS. With repair
# it is not part of make signoff: its first full run (top routed ECO 1) repaired without the
# don't-use list and without parasitics on its new nets, and took setup from -35.6 to -700.2 ps;
# both are corrected in flow/engine/eco_route.tcl. On top route 11 the repair (245 slew nets, 253
# buffers) left its detailed route at 14,317 markers after the first pass, and it was stopped.
ENGINE_ROUTE_ECO_VARIANT ?= $(ENGINE_VARIANT)_reco
ENGINE_ROUTE_ECO_RESULTS := $(ENGINE_WORK)/results/asap7/transit_engine/$(ENGINE_ROUTE_ECO_VARIANT)
ENGINE_ROUTE_ECO_LOGS := $(ENGINE_WORK)/logs/asap7/transit_engine/$(ENGINE_ROUTE_ECO_VARIANT)
ENGINE_ROUTE_ECO_DB := $(ENGINE_ROUTE_ECO_RESULTS)/7_eco_route_grt.odb
ENGINE_ROUTE_ECO_STOPPED_PINS := $(ENGINE_ROUTE_ECO_RESULTS)/7_eco_route_stopped_pins.txt
ENGINE_ROUTE_ECO_ATTEMPTS := 1 2 3 4
ENGINE_FILL_CELLS = $(shell $(ENGINE_ORFS) FLOW_VARIANT=$(ENGINE_ROUTE_ECO_VARIANT) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')

# The router stops after as many iterations as in the flow's own detailed route (config.mk).
ENGINE_ROUTE_ECO_END_ITERATION := 20

# The nets of the router's last violations are routed again. With ENGINE_ROUTE_ECO_DRC_REQUIRED=0
# a missing report is accepted, and only the changed nets are routed again.
ENGINE_ROUTE_ECO_DRC_REPORT ?= $(ENGINE_WORK)/reports/asap7/transit_engine/$(ENGINE_VARIANT)/5_route_drc.rpt
ENGINE_ROUTE_ECO_DRC_REQUIRED ?= 1

# With ENGINE_ROUTE_ECO_REPAIR=0 nothing is repaired, and only the router's violations are routed again.
# With ENGINE_ROUTE_ECO_REPAIR=last the row gates whose flops' clock is slower than
# ENGINE_ROUTE_ECO_GATE_SLEW ps at the slow corner move to their flops' centre, and setup and hold
# are repaired (the last violations of a routed database; flow/engine/eco_route.tcl).
ENGINE_ROUTE_ECO_REPAIR ?= 1
ENGINE_ROUTE_ECO_GATE_SLEW ?= 60
# The repairs' margins, in ps
ENGINE_ROUTE_ECO_SETUP_MARGIN ?= 10
ENGINE_ROUTE_ECO_HOLD_MARGIN ?= 10

.PHONY: engine-eco-route
engine-eco-route:
	@test -f $(ENGINE_RESULTS)/6_final.odb -a -f $(ENGINE_RESULTS)/6_final.spef || \
		{ echo "engine-eco-route: no routed top with parasitics under $(ENGINE_RESULTS)"; exit 1; }
	mkdir -p $(ENGINE_ROUTE_ECO_RESULTS) $(ENGINE_ROUTE_ECO_LOGS)
	rm -f $(ENGINE_ROUTE_ECO_DB) $(ENGINE_ROUTE_ECO_STOPPED_PINS) $(ENGINE_ROUTE_ECO_RESULTS)/6_1_fill.odb \
		$(ENGINE_ROUTE_ECO_LOGS)/7_eco_route_*.log
	cp -p $(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_RESULTS)/1_2_yosys.sdc $(ENGINE_ROUTE_ECO_RESULTS)/
	cp -p $(ENGINE_RESULTS)/6_final.sdc $(ENGINE_ROUTE_ECO_RESULTS)/6_1_fill.sdc
	cp -p $(ENGINE_RESULTS)/6_final.sdc $(ENGINE_ROUTE_ECO_RESULTS)/6_final.sdc
	if [ "$(ENGINE_ROUTE_ECO_REPAIR)" = 0 ] && [ -f $(ENGINE_ROUTE_ECO_DRC_REPORT) ] && \
		! grep -q '^violation type:' $(ENGINE_ROUTE_ECO_DRC_REPORT); then \
		echo "engine-eco-route: no router violations in $(ENGINE_ROUTE_ECO_DRC_REPORT) and no repair, so no net is routed again"; \
		cp -p $(ENGINE_RESULTS)/6_final.odb $(ENGINE_ROUTE_ECO_RESULTS)/6_1_fill.odb; \
	else $(MAKE) --no-print-directory engine-eco-route-nets; fi
	$(ENGINE_ORFS) FLOW_VARIANT=$(ENGINE_ROUTE_ECO_VARIANT) do-6_report do-gds

# The routed ECO's edit and detailed-route sessions (called by engine-eco-route)
.PHONY: engine-eco-route-nets
engine-eco-route-nets:
	cd $(ENGINE_ROOT) && ECO_DB=$(ENGINE_RESULTS)/6_final.odb ECO_SPEF=$(ENGINE_RESULTS)/6_final.spef \
		ECO_SDC=constraints/transit_engine.sdc ECO_ROUTE_DB=$(ENGINE_ROUTE_ECO_DB) \
		ECO_LIBS_SS=$(ENGINE_VIEWS)/transit_slice_SS.lib ECO_LIBS_FF=$(ENGINE_VIEWS)/transit_slice_FF.lib \
		ECO_DRC_REPORT=$(ENGINE_ROUTE_ECO_DRC_REPORT) ECO_DRC_REQUIRED=$(ENGINE_ROUTE_ECO_DRC_REQUIRED) ECO_REPAIR=$(ENGINE_ROUTE_ECO_REPAIR) \
		ECO_GATE_SLEW=$(ENGINE_ROUTE_ECO_GATE_SLEW) ECO_SETUP_MARGIN=$(ENGINE_ROUTE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ENGINE_ROUTE_ECO_HOLD_MARGIN) FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		DONT_USE_CELLS='$(ENGINE_DONT_USE)' MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
		openroad -exit -no_splash -threads $(ENGINE_CORES) flow/engine/eco_route.tcl 2>&1 | tee $(ENGINE_ROUTE_ECO_LOGS)/7_eco_route.log; \
		test $${PIPESTATUS[0]} -eq 0
	cd $(ENGINE_ROOT) && for attempt in $(ENGINE_ROUTE_ECO_ATTEMPTS); do \
		ECO_ROUTE_LABEL="Top routed ECO route" ECO_ROUTE_ATTEMPT=$$attempt ECO_ROUTE_DB=$(ENGINE_ROUTE_ECO_DB) \
			ECO_ROUTE_STOPPED_PINS=$(ENGINE_ROUTE_ECO_STOPPED_PINS) ECO_ROUTE_END_ITERATION=$(ENGINE_ROUTE_ECO_END_ITERATION) \
			ECO_OUT=$(ENGINE_ROUTE_ECO_RESULTS)/6_1_fill.odb FLOW_HOME=$(FLOW_HOME) FILL_CELLS='$(ENGINE_FILL_CELLS)' \
			ECO_GRT_LAYERS=flow/engine/grt_layers.tcl \
			MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
			openroad -exit -no_splash -threads $(ENGINE_CORES) flow/common/incremental_route.tcl 2>&1 \
			| tee $(ENGINE_ROUTE_ECO_LOGS)/7_eco_route_detail_$$attempt.log; \
		status=$${PIPESTATUS[0]}; \
		test $$status -eq 0 && break; \
		test $$status -eq 3 || { echo "engine-eco-route: detailed route attempt $$attempt failed with status $$status"; exit 1; }; \
		echo "engine-eco-route: detailed route attempt $$attempt stopped on pins without access points"; \
	done; \
	test -f $(ENGINE_ROUTE_ECO_RESULTS)/6_1_fill.odb || \
		{ echo "engine-eco-route: detailed routing stopped in all $(words $(ENGINE_ROUTE_ECO_ATTEMPTS)) attempts"; exit 1; }

# Drop analysis of the top grid at the floorplan
# Each slice draws the power of its own sign-off run (slice route 4: 60.4 mW on the workload).
ENGINE_SLICE_WATTS ?= 0.0604
ENGINE_GRID_DIR := $(ENGINE_WORK)/grid

.PHONY: engine-grid
engine-grid: engine-floorplan
	mkdir -p $(ENGINE_GRID_DIR)
	cd $(ENGINE_ROOT) && GRID_DB=$(ENGINE_RESULTS)/2_floorplan.odb GRID_DIR=$(ENGINE_GRID_DIR) \
		GRID_SLICE_WATTS=$(ENGINE_SLICE_WATTS) SLICE_VIEWS=$(ENGINE_VIEWS) FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_splash -threads 4 flow/engine/grid_analysis.tcl > $(ENGINE_GRID_DIR)/grid.log 2>&1 \
		|| { tail -20 $(ENGINE_GRID_DIR)/grid.log; exit 1; }
	grep -E "^(Net|Worstcase IR drop|Percentage drop)" $(ENGINE_GRID_DIR)/grid.log

# Global route with a chosen repair on its parasitics, on a copy of the built tree
# It runs in a variant of its own, so that the routed variant is left as it is.
# ENGINE_GRT_TRIAL_REPAIR names the repair steps (0 for none, hold, or "design hold", the flow's);
# top route 7 compared the three on top route 6's tree.
ENGINE_GRT_TRIAL_VARIANT ?= $(ENGINE_VARIANT)_grt
ENGINE_GRT_TRIAL_RESULTS := $(ENGINE_WORK)/results/asap7/transit_engine/$(ENGINE_GRT_TRIAL_VARIANT)
ENGINE_GRT_TRIAL_REPAIR ?= design hold

.PHONY: engine-grt-trial
engine-grt-trial:
	@test -f $(ENGINE_RESULTS)/4_cts.odb || { echo "engine-grt-trial: no clock tree under $(ENGINE_RESULTS)"; exit 1; }
	mkdir -p $(ENGINE_GRT_TRIAL_RESULTS)
	cp -p $(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_RESULTS)/1_2_yosys.sdc $(ENGINE_RESULTS)/4_cts.odb \
		$(ENGINE_RESULTS)/4_cts.sdc $(ENGINE_GRT_TRIAL_RESULTS)/
	$(ENGINE_ORFS) FLOW_VARIANT=$(ENGINE_GRT_TRIAL_VARIANT) ENGINE_GRT_REPAIR='$(ENGINE_GRT_TRIAL_REPAIR)' do-5_1_grt

# Global-route trial of the channels' vertical capacity, on a copy of the built tree
# See flow/engine/grt_channel_trial.tcl; the routed variant is left as it is.
ENGINE_CHANNEL_TRIAL_MODE ?= both
ENGINE_CHANNEL_TRIAL_DIR ?= $(ENGINE_WORK)/channel_trial_$(ENGINE_VARIANT)_$(ENGINE_CHANNEL_TRIAL_MODE)

.PHONY: engine-grt-channel-trial
engine-grt-channel-trial:
	@test -f $(ENGINE_RESULTS)/4_cts.odb || { echo "engine-grt-channel-trial: no clock tree under $(ENGINE_RESULTS)"; exit 1; }
	mkdir -p $(ENGINE_CHANNEL_TRIAL_DIR)
	cd $(ENGINE_ROOT) && TRIAL_DB=$(ENGINE_RESULTS)/4_cts.odb TRIAL_OUT=$(ENGINE_CHANNEL_TRIAL_DIR)/5_1_grt.odb \
		TRIAL_MODE=$(ENGINE_CHANNEL_TRIAL_MODE) \
		FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
		openroad -exit -no_splash -threads $(ENGINE_CORES) flow/engine/grt_channel_trial.tcl \
		> $(ENGINE_CHANNEL_TRIAL_DIR)/grt.log 2>&1 || { tail -20 $(ENGINE_CHANNEL_TRIAL_DIR)/grt.log; exit 1; }
	grep -E "Channel trial|Global route: M|Total wirelength|^Total " $(ENGINE_CHANNEL_TRIAL_DIR)/grt.log
	cd $(ENGINE_ROOT) && DB=$(ENGINE_CHANNEL_TRIAL_DIR)/5_1_grt.odb \
		openroad -python -no_splash -exit scripts/grt_capacity.py | tee $(ENGINE_CHANNEL_TRIAL_DIR)/capacity.txt

