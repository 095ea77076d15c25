# SCAN ORDER
source $::env(SCAN_REORDER_TCL)

# PORT BUDGETS
# The constraints count port delays from the mean clock arrival at the registers, which exists only now that
# the tree is built, so they are read again before the timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Setup only. Hold is repaired once, on extracted wires after detailed routing: repaired here and again at global
# route, on estimated wires, the input port paths came out about 25 ps over the margin at the fast corner.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
