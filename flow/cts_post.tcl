# MACRO CLOCKS, BALANCE AND AXI_CLK DELAY
source [file join [file dirname [info script]] clock_tree.tcl]

# PORT BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# REPAIR
# Slew and capacitance are repaired ahead of timing. The timing repair left a
# synthesis gate's enable with a slew of 10 ns at its gate, where it cost 3 ns.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
