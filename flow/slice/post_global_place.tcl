# Slice global placement follow-up

source $::env(SLICE_FLOW_DIR)/scan_stitch.tcl
if { [info exists ::env(SLICE_OUTPUT_DRIVER)] && $::env(SLICE_OUTPUT_DRIVER) ne "" } {
  source $::env(SLICE_FLOW_DIR)/output_drivers.tcl
}
