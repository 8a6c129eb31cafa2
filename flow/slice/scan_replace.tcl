# Scan flop replacement

# Swap every plain flop for its scan twin with the same drive. The twins have two more pins,
# so dbInst swapMaster refuses them and each flop is rebuilt under its own name.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "scan_en has no net to drive the scan enables"
}

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^DFFHQNx[1-3]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
puts "Scan replacement: [llength $flops] flops"

foreach inst $flops {
  set name [$inst getName]
  set plain [[$inst getMaster] getName]
  regsub {^DFFHQNx} $plain SDFHx scan_name
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 902 "no scan twin $scan_name for $name"
  }

  # Keep the connections of the plain flop
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
}

# Check nothing plain is left
set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $master] } {
    puts "Scan replacement: $master [$inst getName] has no scan twin"
    incr left
  }
}
if { $left > 0 } {
  utl::error FLW 903 "$left flops or latches were left without scan"
}
puts "Scan replacement: done"
