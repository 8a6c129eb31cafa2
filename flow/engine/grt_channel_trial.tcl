# Global-route trial of the channels' vertical capacity
#
# A trial on the built tree of a top variant (make engine-grt-channel-trial), for the north-row
# request nets that the global route sends round the south slices (top global-route probe 1). It
# prepares the route as the flow does (flow/engine/pre_global_route.tcl), with only a part of the
# capacity change there, chosen by TRIAL_MODE:
# - both: M7 at its whole capacity, and the channels' M3, M5 and M7 at 20% (the flow's setting),
# - m7 or channels: one of the two alone,
# - none: neither, as the flow routed before the change.
# It routes without timing (no resistance-aware assignment, no critical nets), writes the globally
# routed database, and scripts/grt_capacity.py then reports it.
#
# Inputs (environment): TRIAL_DB (a 4_cts.odb), TRIAL_OUT (the database to write), TRIAL_MODE,
# FLOW_HOME, MIN_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER, MAX_ROUTING_LAYER.

read_db $::env(TRIAL_DB)
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
set ::engine_channel_mode $::env(TRIAL_MODE)
puts "Channel trial: mode $::engine_channel_mode"
source [file dirname [info script]]/pre_global_route.tcl

global_route -congestion_iterations 30 -allow_congestion -verbose
write_db $::env(TRIAL_OUT)
puts "Channel trial: wrote $::env(TRIAL_OUT)"
