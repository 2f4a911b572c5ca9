# MACRO CLOCKS, BALANCE AND AXI_CLK DELAY
source [file join [file dirname [info script]] clock_tree.tcl]

# PORT BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
