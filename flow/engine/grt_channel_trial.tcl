# Global-route trial: the channels' vertical layers taken down and M7 at its whole capacity
#
# A trial on the built tree of a top variant (make engine-grt-channel-trial), for the north-row
# request nets that the global route sends round the south slices (top global-route probe 1). It
# prepares the route as the flow does (flow/engine/pre_global_route.tcl), then
# - gives M7 its whole capacity (the platform takes a quarter of every layer), and
# - takes 80% of M3, M5 and M7 away in the west, east and column channels, from the strip's top
#   edge to the die's north edge,
# so that a north-row net costs the router less over a south slice, on M7, than through the
# channels. It routes without timing (no resistance-aware assignment, no critical nets), writes
# the globally routed database, and scripts/grt_capacity.py then reports it. The channel edges
# come from the slices' placed outlines, so the trial follows the floorplan.
#
# TRIAL_MODE chooses the changes: both (the default), m7 or channels alone, or none, which routes
# as the flow does but without timing, as the reference for the others.
#
# Inputs (environment): TRIAL_DB (a 4_cts.odb), TRIAL_OUT (the database to write), TRIAL_MODE,
# FLOW_HOME, MIN_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER, MAX_ROUTING_LAYER.

read_db $::env(TRIAL_DB)
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
source [file dirname [info script]]/pre_global_route.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set columns {}
set strip_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "transit_slice"} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
    if {$strip_top eq "" || [$box yMin] < $strip_top} {
      set strip_top [$box yMin]
    }
  }
}
set columns [lsort -unique -integer -index 0 $columns]
set channels {}
set west [$die xMin]
foreach column $columns {
  lassign $column x1 x2
  if {$x1 > $west} {
    lappend channels [list $west $x1]
  }
  set west $x2
}
if {$west < [$die xMax]} {
  lappend channels [list $west [$die xMax]]
}
if {[llength $channels] != 5} {
  utl::error FLW 995 "found [llength $channels] channels between slice columns, expected 5"
}

set mode $::env(TRIAL_MODE)
if {$mode ni {both m7 channels none}} {
  utl::error FLW 996 "TRIAL_MODE is $mode, not both, m7, channels or none"
}
if {$mode in {both m7}} {
  set_global_routing_layer_adjustment M7 0.0
  puts "Channel trial: M7 at its whole capacity"
}
foreach channel [expr {$mode in {both channels} ? $channels : {}}] {
  lassign $channel x1 x2
  set area [list [ord::dbu_to_microns $x1] [ord::dbu_to_microns $strip_top] \
              [ord::dbu_to_microns $x2] [ord::dbu_to_microns [$die yMax]]]
  foreach layer {M3 M5 M7} {
    set_global_routing_region_adjustment $area -layer $layer -adjustment 0.8
  }
  puts "Channel trial: M3, M5 and M7 at 20% in $area"
}

global_route -congestion_iterations 30 -allow_congestion -verbose
write_db $::env(TRIAL_OUT)
puts "Channel trial: wrote $::env(TRIAL_OUT)"
