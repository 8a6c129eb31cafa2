# Incremental detailed route of a globally routed ECO database
#
# The session of its own in which the top's routed ECO (flow/engine/eco_route.tcl) and its revision 2
# ECO (eco/transit_engine_r2.tcl) route their open nets in detail. It reads the database that the
# edit session wrote with its global routes, opens the frozen wires that would stop the router,
# routes, fills and writes the ECO's fill database. A stop on a pin without an access point
# (DRT-1231) ends the session with status 3 after recording the pin, and make runs the next attempt,
# which opens that pin's net as well.
#
# Inputs (environment): ECO_ROUTE_LABEL, ECO_ROUTE_ATTEMPT, ECO_ROUTE_DB, ECO_ROUTE_STOPPED_PINS,
# ECO_ROUTE_END_ITERATION (0 for the router's own limit), ECO_OUT, FILL_CELLS, FLOW_HOME,
# MIN_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER, MAX_ROUTING_LAYER, and ECO_GRT_LAYERS, a script of the
# level's global-route layers and capacities that defines engine_grt_layers_restore (empty for none).

set label $::env(ECO_ROUTE_LABEL)
set attempt $::env(ECO_ROUTE_ATTEMPT)

# Read the globally routed top
read_db $::env(ECO_ROUTE_DB)
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
set block [ord::get_db_block]

proc unrouted_nets { block } {
  set count 0
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getTermCount] > 1 && [$net getWire] eq "NULL" } {
      incr count
    }
  }
  return $count
}

puts "$label: attempt $attempt on [file tail $::env(ECO_ROUTE_DB)], [unrouted_nets $block] signal nets without\
  a wire"

# Start the incremental route, with the level's own layers and capacities where it has them
set grt_layers [expr { [info exists ::env(ECO_GRT_LAYERS)] ? $::env(ECO_GRT_LAYERS) : "" }]
if { $grt_layers ne "" } {
  source $grt_layers
}
global_route -start_incremental

# Open frozen wires that would stop the router at a worker edge
source [file dirname [info script]]/worker_edge_wires.tcl
set opened [open_worker_edge_wires $block $label]

# Open the nets of pins that stopped earlier attempts
set stopped_pins {}
if { [file exists $::env(ECO_ROUTE_STOPPED_PINS)] } {
  set channel [open $::env(ECO_ROUTE_STOPPED_PINS)]
  set stopped_pins [split [string trim [read $channel]] "\n"]
  close $channel
}
foreach pin $stopped_pins {
  set iterm [$block findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "DRT-1231 named $pin, which has no net"
  }
  set net [$iterm getNet]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    puts "$label: [$net getName] of $pin opened"
  }
}

# Renew the global routes of the opened nets
global_route -end_incremental -congestion_iterations 1 -allow_congestion -resistance_aware -verbose
if { $grt_layers ne "" } {
  engine_grt_layers_restore
}
puts "$label: [unrouted_nets $block] signal nets without a wire before the detailed route"

# Route the open nets in detail
# Nets that keep their wires are left alone in the router's first passes, so only the open nets
# are routed while the frozen wiring stays in place. The iteration limit, where one is given, is
# the flow's own, for the same reason: a last marker in a dense band can hold for dozens of
# iterations at minutes each.
set route_args [list -output_drc [file rootname $::env(ECO_OUT)]_drc.rpt -verbose 1]
if { $::env(ECO_ROUTE_END_ITERATION) > 0 } {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
}
set start [clock seconds]
set failed [catch { tee -variable route_log [list detailed_route {*}$route_args] } message]

# Record the pins without an access point
# The router can still stop on a pin whose access points all lie outside the worker that holds its
# wire end (DRT-1231). The error carries only its number, so the pins are read from the captured
# log and added to the list that the next attempt opens. The database is not written, because
# after the stop the block had lost the wires of every net (39,204 signal nets without a wire), and
# a second detailed_route in the same session routed the whole die again. Names keep their escapes,
# as findITerm needs them.
if { $failed } {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if { [llength $pins] == 0 } {
    error "detailed routing stopped after [expr { [clock seconds] - $start }] s: $message"
  }
  set channel [open $::env(ECO_ROUTE_STOPPED_PINS) a]
  foreach {- pin} [lsort -unique -stride 2 -index 1 $pins] {
    puts $channel $pin
    puts "$label: attempt $attempt stopped at $pin after [expr { [clock seconds] - $start }] s"
  }
  close $channel
  exit 3
}
puts "$label: detailed route [expr { [clock seconds] - $start }] s"

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Check that every signal net has a route
set unrouted [unrouted_nets $block]
if { $unrouted > 0 } {
  utl::error FLW 964 "$unrouted signal nets have no route after the ECO"
}

# Write the database
write_db $::env(ECO_OUT)
puts "$label: wrote $::env(ECO_OUT)"
