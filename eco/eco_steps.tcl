# Revision 2 ECO steps

# Read a corner's cells, the register file and any block views
proc read_corner_libraries { corner suffix views } {
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {RVT LVT SLVT} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${suffix}_nldm_2\[0-2\]*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  foreach lib $views {
    read_liberty -corner $corner $lib
  }
}

# Record every cell's master, place and nets
proc record_cells { block } {
  set cells {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend nets [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

proc is_fill { inst } {
  return [expr { [[$inst getMaster] getType] eq "CORE_SPACER" }]
}

# Flavors of one cell share their layout, so a swap between them moves no pin
proc same_footprint { first second } {
  regsub {_ASAP7_75t_(R|L|SL)$} $first {} first
  regsub {_ASAP7_75t_(R|L|SL)$} $second {} second
  return [expr { $first eq $second }]
}

# Compare the block with a record: cells added, moved, resized and removed, the nets to route
# again, and the resized cells whose footprint changed
proc cell_changes { block before } {
  set added {}
  set moved {}
  set resized {}
  set reshaped {}
  set nets {}
  set seen {}
  foreach inst [$block getInsts] {
    if { [is_fill $inst] } {
      continue
    }
    set name [$inst getName]
    dict set seen $name 1
    set master [[$inst getMaster] getName]
    set now [list $master [$inst getLocation] [$inst getOrient]]
    if { ![dict exists $before $name] } {
      lappend added $name
    } else {
      lassign [dict get $before $name] old_master old_location old_orient
      if { [list $old_master $old_location $old_orient] eq $now } {
        continue
      }
      if { $old_location ne [lindex $now 1] || $old_orient ne [lindex $now 2] } {
        lappend moved $name
      } else {
        lappend resized $name
        if { [same_footprint $old_master $master] } {
          continue
        }
        lappend reshaped $name
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set nets [$net getName] 1
      }
    }
  }
  set removed {}
  dict for {name record} $before {
    if { [dict exists $seen $name] || [lindex $record 0] eq "" } {
      continue
    }
    set master [[ord::get_db] findMaster [lindex $record 0]]
    if { $master ne "NULL" && [$master getType] eq "CORE_SPACER" } {
      continue
    }
    lappend removed $name
    foreach net_name [lindex $record 3] {
      if { [$block findNet $net_name] ne "NULL" } {
        dict set nets $net_name 1
      }
    }
  }
  return [list $added $moved $resized $removed [dict keys $nets] $reshaped]
}

# Legalize the new and changed cells with every other cell locked
proc legalize_changes { block changed displacement } {
  set locked {}
  set free {}
  foreach name $changed {
    dict set free $name 1
  }
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Route the listed nets again, then fill and connect the supplies
# The routing layers are those that the platform's global route settings give. Every net keeps its
# guides, as the detailed router drops the wires of a net without guides.
proc route_changes { block net_names drc_report } {
  set destroyed 0
  foreach name $net_names {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO route: wires of $destroyed of [llength $net_names] nets destroyed"
  # Route the changed nets once and leave any overflow to the detailed router. A database read from
  # disk holds no global routes, so a rip-up of a net that this session never routed drives the
  # router's edge usage below zero (GRT-0229, usage 65535).
  global_route -end_incremental -congestion_iterations 1 -allow_congestion -verbose

  # Route again when a pin has no access point
  # The detailed router can stop on a pin that a new neighbour leaves without an access point
  # (DRT-1231). The error carries only its number, so the pin is read from the captured log. Its
  # net is routed again, at most three times. Names keep their escapes, as findITerm needs them.
  for { set attempt 1 } { 1 } { incr attempt } {
    set failed [catch { tee -variable route_log [list detailed_route -output_drc $drc_report -verbose 1] } message]
    if { !$failed } {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if { $attempt >= 3 || [llength $pins] == 0 } {
      error "detailed routing stopped in attempt $attempt: $message"
    }
    global_route -start_incremental
    foreach {- pin} $pins {
      set iterm [$block findITerm $pin]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        error "DRT-1231 names $pin, which has no net"
      }
      if { [[$iterm getNet] getWire] ne "NULL" } {
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
      puts "ECO route: attempt $attempt stopped at $pin, [[$iterm getNet] getName] is routed again"
    }
    global_route -end_incremental -congestion_iterations 1 -allow_congestion
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
