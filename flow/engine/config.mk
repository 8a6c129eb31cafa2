# Transit engine top settings

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ENGINE_FLOW := $(PROJECT_ROOT)/flow/engine

export DESIGN_NAME = transit_engine
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_ROOT)/build/transit_engine

# Slice abstract
export SLICE_VIEWS ?= $(PROJECT_ROOT)/build/views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/transit_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/transit_slice_SS.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/transit_engine.sdc
export ENGINE_SDC_FILE = $(PROJECT_ROOT)/constraints/transit_engine.sdc
export ENGINE_SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/transit_engine_shift.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map (FAx1, HAxp5) gives slow carry chains on ASAP7, so the adders are left to ABC.
# The counters' 26-bit adds take a Sklansky carry tree in place of the platform's Kogge-Stone, which
# has the same depth and about twice the prefix cells.
export ADDER_MAP_FILE =
export SYNTH_ARGS =
export SYNTH_OPERATIONS_ARGS = -extra-map +/choices/sklansky.v

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/transit_slice_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/transit_slice_FF.lib
export LAYER_PARASITICS_FILE = $(ENGINE_FLOW)/layer_rc.tcl

# Floorplan
# The die follows the slice outline: four columns and two rows with 12 um channels, the strip along the
# south edge for the top's own logic, 6 um at the west and east edges and 2.7 um at the north edge, which
# carries only the scan pins.
# The strip is 150 rows. The busiest cut through the placed band crosses about 1,500 nets, and M2, M4
# and M6 give about 45 tracks per um once the router's derate, the rails and the straps are taken off,
# so the nets need 33 um and the rest is headroom. At 56% the band is then about 210 um wide, and the
# rest of the strip is left to the pin escapes.
export ENGINE_STRIP_HEIGHT = 40.5
export ENGINE_CHANNEL = 12
# Bus ports right under their slice pins (top route 4), or in the halves of their column as in
# top routes 1 to 3 (floorplan.tcl)
export ENGINE_PORT_PLACEMENT ?= under_pins
export ENGINE_NORTH_MARGIN = 2.7
SLICE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(ADDITIONAL_LEFS) 2>/dev/null)
export DIE_AREA = $(shell echo $(SLICE_SIZE) | awk '{ printf "0 0 %.3f %.3f", int((4 * $$1 + 3 * $(ENGINE_CHANNEL) + 12) / 0.054) * 0.054, int((2 * $$2 + $(ENGINE_STRIP_HEIGHT) + $(ENGINE_CHANNEL) + $(ENGINE_NORTH_MARGIN)) / 0.27 + 0.5) * 0.27 }')
# The rows start one row above the south edge, because pdngen drops the vias of a rail that lies on the
# die edge and leaves the first row's ground unconnected.
export CORE_AREA = $(shell echo $(DIE_AREA) | awk '{ printf "0 0.27 %s %.3f", $$3, $$4 - 0.27 }')
export FOOTPRINT_TCL = $(ENGINE_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(ENGINE_FLOW)/tapcell.tcl
export PDN_TCL = $(ENGINE_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(ENGINE_FLOW)/post_floorplan.tcl

# Own-logic band
# Placement repair adds about a tenth to the band's cells, so the band is sized for the grown area.
export ENGINE_BAND_UTILIZATION = 0.56
export ENGINE_BAND_GROWTH = 1.10
# After the clock tree the shadow's box overflowed globally (95% full, 37,000 of 94,000 overflow
# gcells in it), so it is sized at 45%. The counters' box at 64% overflowed along one column of
# gcells that holds a pair of M5 straps with their via stacks (x 357.4 um, top route 9), so it is
# sized at 58%.
export ENGINE_SHADOW_UTILIZATION = 0.45
export ENGINE_COUNTER_UTILIZATION ?= 0.58
# The register file sits in the core group, not beside the APB front end, because its bucket write and
# counter read paths run between the version control, the shadow and the counters within one cycle.
export ENGINE_SHADOW_INSTANCES = u_bucket_shadow/*
export ENGINE_COUNTER_INSTANCES = u_version_counters/*
export ENGINE_CORE_INSTANCES = u_result_registers/* u_version_control/* u_close_port/* u_core_reset/* \
  u_broadcast_registers/* u_register_file/*
export ENGINE_WEST_INSTANCES = u_apb_frontend/*

# Placement
# Ports are buffered by the global placement hook instead, so that their buffers can join the band.
export PLACE_DENSITY = 0.62
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(ENGINE_FLOW)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW)/post_global_place.tcl
# The north slices' pins that get a repeater at the top of the strip, right under the pin, by name
# prefix (north_repeaters.tcl): the request and result buses in top route 8, which this flow
# rebuilds. Broadcast, event, scrub and statistics pins took their nets from repair buffers
# elsewhere in the strip, and in top trial 6 two broadcast nets into u_slice7 found no M7 track
# from their buffer and were forced over u_slice6 on M6.
export ENGINE_NORTH_REPEATER_PINS ?= req_ res_
export PRE_DETAIL_PLACE_TCL = $(ENGINE_FLOW)/band_release.tcl
# The reset and broadcast buffer trees start in the narrow core band and can fill it, so the legalizer
# may search four times its usual width for a free site.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 100}

# Clock tree
# Only the two root nets get a tree. Behind each of the shadow's 256 row gates the builder put three
# buffers for seven flops, which made two fifths of the shadow's cell area and its global-route
# overflow, so each gate drives its row directly.
# The tree builder covers the top's own registers. post_cts.tcl gives the slices a branch of their own,
# balanced against the internal tree that each slice view gives, and repairs once the port budgets
# count from the built tree.
export PRE_CTS_TCL = $(ENGINE_FLOW)/pre_cts.tcl
# A row gate whose farthest flop lies more than this many um away moves to the centre of its row's
# flops before the tree is built (pre_cts.tcl; 0 for none). At 45 um the slowest gates of top
# reroute 3 move before the tree rather than after routing (top trial 6).
export ENGINE_ROW_GATE_CENTRE ?= 45
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx16f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -clk_nets {clk pclk}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ENGINE_FLOW)/post_cts.tcl
# A repair of the nets with a pin over this slew (ps) after the chains are ordered, to that slew
# (post_cts.tcl; 0 for off). 256 ps leaves a fifth of the limit for the routed wire (top slew
# trial 3), and covers the scan-enable nets that the row-gate moves lengthen.
export ENGINE_CTS_SLEW_REPAIR ?= 256
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/pre_global_route.tcl
# The router's layer assignment put long nets on M2 and M3 (a 440 um read-back net from u_slice7,
# 512 ps of wire at SS) while M7 carried 4% of its capacity. Resistance-aware assignment and a
# tenth of the nets routed first by slack move the long, critical nets to the upper layers.
export ENABLE_RESISTANCE_AWARE = 1
# The global router's extra iterations against overflow. Every global route of the top since top
# route 6 needed 28 to 30 of them, and top trials 6 and 7 ended at 2 and 5 overflow at 30 with the
# count still falling, so 60 are allowed (top trial 8 routed with no overflow).
export ENGINE_GRT_ITERATIONS ?= 60
# M4 and M6 are derated by 10% in place of the platform's 25% for every global route of the top
# (flow/engine/grt_layers.tcl, where ENGINE_GRT_M4_M6_ADJUSTMENT overrides it; top route 11).
export GLOBAL_ROUTE_ARGS = -congestion_iterations $(ENGINE_GRT_ITERATIONS) -congestion_report_iter_step 5 -critical_nets_percentage 10 -verbose
# The flow's own repair after global routing is skipped: it repairs setup, which the top meets at
# global route, and its incremental update once stopped on the clock nets' non-default rules
# (GRT-0229), which pre_global_route.tcl now takes off. post_global_route.tcl repairs slew, load
# and hold instead, on the global routes' parasitics, and routes the changed nets again with the
# same capacities (ENGINE_GRT_REPAIR lists its steps; 0 skips it). On top route 7's global route the
# design step took 312 slew misses out, but the incremental route of its changed nets filled M4 and
# M6 in the strip's centre band and the detailed route did not converge (top route 7), so the flow
# repairs hold alone here (the one hold miss of a scan input, -54.7 ps), which leaves the band as
# the capacities alone do (top route 8); slew is left to the routed ECO stages.
export SKIP_INCREMENTAL_REPAIR = 1
export ENGINE_GRT_REPAIR ?= hold
export ENGINE_GRT_REPAIR_LAYERS ?= resistance
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/post_global_route_layers.tcl
# Top route 5 held one M2 short inside the counter band from iteration 20 to past 45, at about two
# minutes an iteration. The router stops after 20, and the routed ECO stage routes the nets of its
# last violations again (make engine-eco-route), with the same limit.
export DETAILED_ROUTE_END_ITERATION = 20
# Grid vias whose cuts stick out of their own metal, at strap ends that barely overlap a crossing
# strap, are removed before detailed routing (flow/engine/pdn.tcl, slice grid).
export PRE_DETAIL_ROUTE_TCL = $(ENGINE_FLOW)/grid_via_cleanup.tcl

# Final
# The slice's layout is the one that its sign-off configuration names, and its register files have
# no layout of their own.
include $(PROJECT_ROOT)/flow/release.mk
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/transit_slice/results/asap7/transit_slice/$(SLICE_RELEASE_VARIANT)_eco/6_final.gds
export GDS_ALLOW_EMPTY = fakeregfile_128x64
export PRE_FINAL_REPORT_TCL = $(ENGINE_FLOW)/layer_rc.tcl
