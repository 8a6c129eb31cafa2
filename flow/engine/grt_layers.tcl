# Transit engine global-route layers and capacities
#
# Sourced before every global route of the top: the flow's own (flow/engine/pre_global_route.tcl),
# the routed ECO (flow/engine/eco_route.tcl), the incremental route sessions
# (flow/common/incremental_route.tcl, when ECO_GRT_LAYERS names this file) and the revision 2 ECO
# (eco/transit_engine_r2.tcl), so that each routes with the same capacities. engine_grt_layers_restore
# sets the layer range back to M7 once the route is done and fails on any guide on M8.

set block [ord::get_db_block]

# Give the router M7 over the slices
# With M7 as the top routing layer the global router leaves a BLOCK master no M7 capacity over its
# area, so every north-row net went round a slice through the channels (a single net alone on the
# die took 255 um for an 88 um run, top route 4), while a CORE master or M8 in the layer range
# opens M7 there. M8 joins the range for global routing only, with its whole capacity taken away
# so that no guide uses it, and the range is set back to M7 before detailed routing.
set_routing_layers -signal M2-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0
puts "Global route: M8 in the layer range at zero capacity"

# Give the north-row nets the vertical layers over the south slices
# Over the south slices M7 is the only vertical layer that the top may use, and the platform takes
# a quarter of it away, which left about 3 free tracks a gcell column there against about 25 in
# the channels between the slice columns, where M3, M5 and M7 are all open. The router therefore
# sent 371 of the 516 request nets to the north slices round through the channels (up to 298 um of
# wire for 98 um between the ends, the top's slew and setup misses of top swap ECO 3). M7 gets
# its whole capacity, and the channels keep 20% of M3, M5 and M7 from the south slices' south
# edge to the die's north edge, so that a north-row net costs the router less over a slice than
# round it. On top route 6's tree this brought 485 of the 516 over the slices, with no overflow
# and 12.7% less wire (top global-route probe 1). The channel edges come from the slices' placed
# outlines, so the change follows the floorplan.
# ::engine_channel_mode (both, m7, channels or none) is set only by the global-route channel trial
# (flow/engine/grt_channel_trial.tcl), which compares the parts of the change; the flow uses both.
if {![info exists ::engine_channel_mode]} {
  set ::engine_channel_mode both
}
if {$::engine_channel_mode ni {both m7 channels none}} {
  utl::error FLW 996 "channel mode $::engine_channel_mode is not both, m7, channels or none"
}
set die [$block getDieArea]
set columns {}
set strip_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "transit_slice"} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
    if {$strip_bottom eq "" || [$box yMin] < $strip_bottom} {
      set strip_bottom [$box yMin]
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
if {$::engine_channel_mode in {both m7}} {
  set_global_routing_layer_adjustment M7 0.0
  puts "Global route: M7 at its whole capacity"
}
if {$::engine_channel_mode in {both channels}} {
  foreach channel $channels {
    lassign $channel x1 x2
    set area [list [ord::dbu_to_microns $x1] [ord::dbu_to_microns $strip_bottom] \
                [ord::dbu_to_microns $x2] [ord::dbu_to_microns [$die yMax]]]
    foreach layer {M3 M5 M7} {
      set_global_routing_region_adjustment $area -layer $layer -adjustment 0.8
    }
    puts "Global route: M3, M5 and M7 at 20% in the channel $area"
  }
}

# Horizontal capacity of M4 and M6
# Under u_slice4 the strip's horizontal layers had 0 to 6 free tracks a gcell left after top route
# 10's global route, against 16 to 23 east of x 430 um: the counters' box and the east slices' buses
# that cross it share them, and the route ended after 60 extra iterations (1 h 29 min) with two
# nets jogged across a slice, where the top has no horizontal track. M4 and M6 hold no cell pins,
# and the grid's straps and via stacks on them are obstructions that the router counts apart from
# this derate, so the two layers are derated by 10% in place of the platform's 25%; the same tree
# then routed with no overflow in 3 minutes (top route 11). Over the slices both layers are blocked
# anyway, so the change acts in the strip, the channels and the band between the rows. The flow's,
# the ECOs' and revision 2's global routes all source this file, so they share the setting.
# ENGINE_GRT_M4_M6_ADJUSTMENT overrides it; set empty, the platform's derate stays.
set m4_m6_adjustment 0.10
if {[info exists ::env(ENGINE_GRT_M4_M6_ADJUSTMENT)]} {
  set m4_m6_adjustment $::env(ENGINE_GRT_M4_M6_ADJUSTMENT)
}
if {$m4_m6_adjustment ne ""} {
  if {![string is double -strict $m4_m6_adjustment] || $m4_m6_adjustment < 0 || $m4_m6_adjustment >= 1} {
    utl::error FLW 935 "ENGINE_GRT_M4_M6_ADJUSTMENT is $m4_m6_adjustment, not a number from 0 to below 1"
  }
  set_global_routing_layer_adjustment M4 $m4_m6_adjustment
  set_global_routing_layer_adjustment M6 $m4_m6_adjustment
  puts "Global route: M4 and M6 derated by $m4_m6_adjustment"
}

# Set the layer range back to M7
# A guide on M8 would be an error, since detailed routing and sign-off stop at M7. An incremental
# route gives a net whose port is on M7 a one-gcell guide on M8 over the port, as its pin access
# (top revision 2's result pins on M7: 68 such guides, with no M8 demand in the router's report).
# Those are removed, since the port is reached on M7; any other guide on M8 is an error.
proc engine_grt_layers_restore {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set m8_guides 0
  set pin_guides 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ne "M8"} {
        continue
      }
      set box [$guide getBox]
      set over_port 0
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach pin_box [$bpin getBoxes] {
            if {[$pin_box xMin] <= [$box xMax]
                && [$pin_box xMax] >= [$box xMin] && [$pin_box yMin] <= [$box yMax] && [$pin_box yMax] >= [$box yMin]} {
              set over_port 1
            }
          }
        }
      }
      if {$over_port && [$box dx] <= [$box dy] * 2 && [$box dy] <= [$box dx] * 2} {
        odb::dbGuide_destroy $guide
        incr pin_guides
        continue
      }
      incr m8_guides
      if {$m8_guides <= 10} {
        puts [format "Global route: M8 guide of %s at (%.3f %.3f) (%.3f %.3f), over a port %d" [$net getName] \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $over_port]
      }
    }
  }
  if {$m8_guides > 0} {
    utl::error FLW 936 "$m8_guides global route guides on M8"
  }
  puts "Global route: layer range back to $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), no guide on M8\
    ($pin_guides one-gcell pin-access guides over ports removed)"
}
