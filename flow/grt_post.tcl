# SLEW AND CAPACITANCE
# The flow skips ORFS's repair after global route, whose timing repair ran
# for 97 minutes in run r1. Slew and capacitance alone are repaired on the
# global routes here, and the edited nets are routed again.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ANTENNAS
# The stock repair after global route left 286 nets over the antenna rule in
# the GDS of run r3. A second repair with a margin of 30% covers the length
# that detailed routing adds to each net's global route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
