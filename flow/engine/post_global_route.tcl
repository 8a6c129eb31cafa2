# Transit engine repair on global routes
#
# Sourced by post_global_route_layers.tcl when ENGINE_GRT_REPAIR names repair steps, while the
# global router still holds its routes and the layer range still reaches M8 (flow/engine/grt_layers.tcl).
# The repair is judged on the global routes' parasitics, the repaired cells are legalized, and only
# the changed nets are routed again incrementally, with the same capacities.
#
# ENGINE_GRT_REPAIR lists the steps: design (slew, load and fanout), hold, or both ("design hold").
#
# Two earlier stops and their causes:
# - GRT-0229 (a wrapped edge usage in the incremental update) came from the clock nets' non-default
#   rules, which the router dropped on some nets to clear congestion; pre_global_route.tcl now
#   takes them off before the first global route.
# - GRT-0183 (a heap underflow in the maze router, top route 3) came in repair_design's route of a
#   net that it had made, on a buffer that it put over a slice, where M1 to M6 are blocked. It has
#   not been seen with the hold step alone.

set steps $::env(ENGINE_GRT_REPAIR)
foreach step $steps {
  if { $step ni {design hold} } {
    utl::error FLW 955 "ENGINE_GRT_REPAIR step $step is not design or hold"
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/engine/layer_rc.tcl
estimate_parasitics -global_routing
puts "Repair on global routes: steps $steps, before the repair"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 2

global_route -start_incremental
if { "design" in $steps } {
  repair_design -verbose
}
if { "hold" in $steps } {
  repair_timing -hold -hold_margin 5 -verbose
}

# Legalize the repair
# A buffer that the repair puts over a slice finds its nearest row in the strip.
detailed_placement -max_displacement {2000 200}
check_placement -verbose

# Route the changed nets again, with the same layers and capacities
# ENGINE_GRT_REPAIR_LAYERS chooses the layer assignment of this route: resistance (the default,
# resistance-aware as in the first global route) or plain. With resistance, top route 7's centre
# band ended with M4 and M6 full in most gcells and its detailed route did not converge; plain
# left the band nearly as full and put a long counter net on a low layer (-659.6 ps), so the
# default stays (top route 7).
set layer_args {}
if { ![info exists ::env(ENGINE_GRT_REPAIR_LAYERS)] || $::env(ENGINE_GRT_REPAIR_LAYERS) eq "resistance" } {
  set layer_args -resistance_aware
} elseif { $::env(ENGINE_GRT_REPAIR_LAYERS) ne "plain" } {
  utl::error FLW 954 "ENGINE_GRT_REPAIR_LAYERS is $::env(ENGINE_GRT_REPAIR_LAYERS), not resistance or plain"
}
global_route -end_incremental {*}$layer_args -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
puts "Repair on global routes: done"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 2
report_check_types -max_slew -max_capacitance -max_fanout
source $::env(PROJECT_ROOT)/flow/engine/slew_report.tcl
engine_slew_report "Repair on global routes"
