# Transit engine scan replacement

# Swap the flops for scan flops
source [file dirname [info script]]/../slice/scan_replace.tcl

# Read the constraints again
# The swap rebuilds every flop, which drops the exceptions that name registers, and the held APB words
# would then keep only the one-period bound of the crossing.
read_sdc $::env(ENGINE_SDC_FILE)
