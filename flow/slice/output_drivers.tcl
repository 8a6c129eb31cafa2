# Slice output drivers
#
# The flow buffers every port with its smallest buffer, and the slice was closed for a 5 fF load at
# each output, so every output pin was driven by a BUFx2 (slice route 4). At the top the outputs
# drive far more: a north slice's result pin drives the M7 run over the south slice to its
# repeater, 12.3 fF once routed straight and 47.4 fF where the route went round (top route 8,
# u_slice5 res_data[31] and res_data[12]), and a south slice's scrub, statistics and event pins
# drive 113 to 130 um of top wire to the centre group. Behind a BUFx2 those edges reached 578 ps
# at the top's slow corner (limit 320 ps), and 14 of the 25 worst slew nets of the top's global
# route were driven by slice pins (top slew trial 3). With SLICE_OUTPUT_DRIVER set, each output
# port buffer takes that cell once global placement has placed it; the detailed placement that
# follows legalizes the wider cell. An empty SLICE_OUTPUT_DRIVER leaves the flow's own buffers.
set block [ord::get_db_block]
set driver [[ord::get_db] findMaster $::env(SLICE_OUTPUT_DRIVER)]
if { $driver eq "NULL" } {
  utl::error FLW 997 "no master $::env(SLICE_OUTPUT_DRIVER) for the output drivers"
}
set swapped 0
set outputs 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  incr outputs
  set net [$bterm getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    }
  }
  # A port buffer drives only its port
  if { [llength $drivers] != 1 || [llength [$net getITerms]] != 1 } {
    utl::error FLW 998 "output [$bterm getName] has no port buffer of its own"
  }
  set inst [lindex $drivers 0]
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    utl::error FLW 999 "output [$bterm getName] is driven by [[$inst getMaster] getName], not a buffer"
  }
  $inst swapMaster $driver
  incr swapped
}
if { $swapped == 0 } {
  utl::error FLW 1000 "no output port buffer found"
}
puts "Slice output drivers: $swapped of $outputs output port buffers take [$driver getName]"
