# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which exists only
# now. Read the constraints again before repairing timing.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
