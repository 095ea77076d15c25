# SCAN ORDER
source $::env(SCAN_REORDER_TCL)

# PORT BUDGETS
# The constraints count port delays from the mean clock arrival at the registers, which exists only now
# that the tree is built, so they are read again before the timing repair.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Setup only: hold is repaired after detailed routing.
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# SPARE GROUPS
# The groups are fixed where the script finds free row, and the cells that they overlap move aside.
source $::env(SPARES_TCL)
detailed_placement
check_placement -verbose
