# Tie one scan enable low

# Hold the scan enable of one flop at 0, chosen by its place in the netlist (flop=N), so that in
# shift it takes its data input and cuts its chain
/^ *SDFH/ {
  count++
  if (count == flop) {
    target = 1
    name = $2
  }
}

target && /\.SE\(/ {
  sub(/\.SE\([^)]*\)/, ".SE(1'b0)")
  print "tied the scan enable of " name " to 0" > "/dev/stderr"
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
