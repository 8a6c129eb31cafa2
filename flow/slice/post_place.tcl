# Placed supply check

# Stop the flow on a supply net in pieces or a cell off the grid
check_power_grid -net VDD
check_power_grid -net VSS
