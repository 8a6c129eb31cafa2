# Deliberate test fault: 300 ps slice clock

# Read the slice's functional constraints and define the core clock again at 300 ps, which
# keeps its uncertainty and port delays, so that flat timing must find negative setup slack.
source [file dirname [info script]]/../../constraints/transit_slice.sdc
create_clock -name clk -period 300 [get_ports clk]
