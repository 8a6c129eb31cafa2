# Post clock tree repair

# Read the constraints again once the tree exists
# Port budgets count from the registers' mean clock arrival, which only a built tree gives.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
