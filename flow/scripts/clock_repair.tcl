# After the tree: memories back on the register tree, port budgets taken again against the built
# tree, then timing repair.
source $::env(PROJECT_FLOW)/scripts/memory_clocks.tcl
attach_memory_clocks
estimate_parasitics -placement

# The constraints are read again so that each port's delay counts from the mean clock arrival
# at the registers, which only the built tree gives.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
