# Transit slice flow settings

export SLICE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_ROOT := $(abspath $(SLICE_FLOW_DIR)/../..)

export DESIGN_NAME = transit_slice
export DESIGN_NICKNAME = transit_slice
export PLATFORM = asap7

# Libraries and macro views
# RVT comes first, so flops and clock buffers are RVT and the other two serve repair.
# Synthesis maps against the slow corner, which is not the platform's default.
# The register file has only a typical view, so both corners read it and the SDC derates it.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile_128x64

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/transit_slice.sdc
export SLICE_SDC_FILE = $(PROJECT_ROOT)/constraints/transit_slice_flow.sdc

# Adders are left to ABC rather than to the platform's FAx1 and HAxp5 map, which is slow on
# this kit, and Yosys skips its generic ABC pass so that logic is mapped once, to Liberty.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Memories are mapped before synthesis, so that every register keeps its RTL name.
export SYNTH_CANONICALIZE_TCL = $(SLICE_FLOW_DIR)/synth_canonicalize.tcl

# Floorplan
# The flow needs a first outline, but floorplan.tcl sizes the core again after the scan
# swap, from the area that placement will see.
export SLICE_UTILIZATION = 52
export SLICE_ASPECT = 1.8
export SLICE_MARGIN = 1.08
export CORE_UTILIZATION = $(SLICE_UTILIZATION)
export CORE_ASPECT_RATIO = 0.5556
export CORE_MARGIN = $(SLICE_MARGIN)
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/post_global_place.tcl
# The cell that drives every output pin (output_drivers.tcl); empty for the flow's own port buffers
# (BUFx2, slice route 4). BUFx6f keeps the top's routes from the slice pins within the slew limit
# (slice drive trials 1 and 2).
export SLICE_OUTPUT_DRIVER ?= BUFx6f_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW_DIR)/post_place.tcl
# Extraction put the scan enable tree 5% over the 320 ps slew limit, so every repair_design
# leaves spare. With BUFx6f output drivers (slice drive trial 1) the routed placement buffers
# of three high-fanout nets came out up to 14 ps over at 15%, so the margin is 25% (slice drive
# trial 2).
export SLEW_MARGIN ?= 25

# Clock tree
# Repair after the tree runs in post_cts.tcl, once the port budgets count from the built tree.
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx16f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/post_cts.tcl
# Hold is repaired 15 ps past zero, to leave room for extraction and for flat timing at the top.
export HOLD_SLACK_MARGIN = 15

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/pre_global_route.tcl
