# SETUP REPAIR
# Placement is driven by wire length, and ORFS repairs timing only after the
# clock tree. A setup pass here mends the detector's metric paths, whose
# control registers fan out to thousands of loads, before the tree is built.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

# SUPPLIES
# Buffers from port buffering and repair join the supply nets only through
# the global connection rules, which ORFS applies again only at the end.
global_connect
