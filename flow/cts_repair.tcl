# Timing repair on the built tree

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
source $::env(ICB_SDC)
set_propagated_clock [all_clocks]

# Balance the gated branches and set the macro clock leads of the plan
source $::env(ICB_ROOT)/flow/cts_balance.tcl

# Repair setup at the slow corner and hold at the fast corner
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
