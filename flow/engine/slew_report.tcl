# Slew misses grouped by net
#
# engine_slew_report lists the pins whose slew is over their limit (the library's or the
# constraints'), grouped by the net that drives them: the number of pins, the worst slew and its
# limit, the net's fanout and its pins' half perimeter, and its driver, for the worst nets. It
# reads the timer's own violator report and fails on a line that it cannot parse, so that a
# changed report format is never read as no miss.

# The timer's slew misses as a list of {pin limit slew}, in ps
proc engine_slew_violators { } {
  set report [file join $::env(REPORTS_DIR) slew_violators.rpt]
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set violators {}
  while { [gets $channel line] >= 0 } {
    set line [string trim $line]
    if { $line eq "" || [string match "max slew*" $line] || [string match "Pin *" $line] || [string match "---*" $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)$} $line -> pin limit slew slack] } {
      close $channel
      utl::error FLW 946 "slew report: cannot read the line \"$line\" of $report"
    }
    lappend violators [list $pin $limit $slew]
  }
  close $channel
  return $violators
}

# The database name of the net of a pin or port name, or the empty string
# The database keeps the escapes of bus names (slice_scan_out\[13\]), which the timer's names drop.
proc engine_slew_net { pin } {
  set sta_pin [get_pins -quiet $pin]
  if { $sta_pin eq "" } {
    set net [get_nets -quiet $pin]
  } else {
    set net [get_nets -quiet -of_objects $sta_pin]
  }
  if { $net in {"" NULL} } {
    return ""
  }
  return [[sta::sta_to_db_net $net] getName]
}

proc engine_slew_report { label { listed 25 } } {
  set block [ord::get_db_block]
  set nets [dict create]
  set pins 0
  foreach violator [engine_slew_violators] {
    lassign $violator pin limit slew
    incr pins
    set name [engine_slew_net $pin]
    if { $name eq "" } {
      set name $pin
    }
    if { ![dict exists $nets $name] } {
      dict set nets $name [list 0 0 $limit]
    }
    lassign [dict get $nets $name] count worst worst_limit
    if { $slew > $worst } {
      set worst $slew
      set worst_limit $limit
    }
    dict set nets $name [list [expr { $count + 1 }] $worst $worst_limit]
  }
  puts "$label: $pins pins over their slew limit on [dict size $nets] nets"
  set rows {}
  dict for {name values} $nets {
    lappend rows [list $name {*}$values]
  }
  foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 [expr { $listed - 1 }]] {
    lassign $row name count worst limit
    set net [$block findNet $name]
    set driver "-"
    set fanout 0
    set span 0.0
    if { $net ne "NULL" } {
      set output [$net getFirstOutput]
      if { $output ne "NULL" } {
        set driver "[[$output getInst] getName] ([[[$output getInst] getMaster] getName])"
      }
      set fanout [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] - 1 }]
      set box [$net getTermBBox]
      set span [ord::dbu_to_microns [expr { [$box dx] + [$box dy] }]]
    }
    puts [format "$label: %s, %d pins, worst %.1f ps (limit %.1f), fanout %d, %.1f um half perimeter, driver %s" \
      $name $count $worst $limit $fanout $span $driver]
  }
}
