# After the clock tree

# Source the constraints again with the tree marked as built, so that the port budgets count from the
# mean clock arrival at the registers through the reference pins that at_mean_arrival picks
set ::clock_tree_built 1
source $::env(TPG_PARTITION_SDC)
estimate_parasitics -placement

# Repair setup and hold against the propagated clocks
repair_timing_helper
detailed_placement
global_connect
