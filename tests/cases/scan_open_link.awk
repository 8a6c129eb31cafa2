# Open one scan chain link

# Leave the scan input of one flop unconnected, chosen by its place in the netlist (flop=N)
/^ *SDFH/ {
  count++
  if (count == flop) {
    target = 1
    name = $2
  }
}

target && /\.SI\(/ {
  sub(/\.SI\([^)]*\)/, ".SI()")
  print "opened the scan input of " name > "/dev/stderr"
  target = 0
  planted = 1
}

{ print }

END {
  if (!planted) {
    print "no scan flop number " flop " in the netlist" > "/dev/stderr"
    exit 1
  }
}
