# Transit engine repair and layer range after global routing

# Repair on the global routes' parasitics, where ENGINE_GRT_REPAIR names its steps
# It runs while the layer range still reaches M8, so that its incremental route keeps the
# capacities of the global route (flow/engine/post_global_route.tcl).
if { $::env(ENGINE_GRT_REPAIR) ne "0" && $::env(ENGINE_GRT_REPAIR) ne "" } {
  source $::env(PROJECT_ROOT)/flow/engine/post_global_route.tcl
}

# Set the layer range back to M7
# pre_global_route.tcl widened it to M8 for the global router's M7 capacity over the slices. A
# guide on M8 would be an error, since detailed routing and sign-off stop at M7.
engine_grt_layers_restore
