# TIMING REPAIR ON GLOBAL-ROUTE PARASITICS
# Run r5 reached global route at -0.636 ns of setup at ss (an axi_clk to clk
# path whose stem carried two hold cells from the repair after the tree) and
# -0.292 ns of hold, and detailed routing fixes neither. Timing is repaired
# here on the global routes' estimates, with a margin of 0.1 ns for the
# routes that detailed routing lengthens, and the moved and new cells' nets
# are routed again globally.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Slew and capacitance are repaired on the global routes first, with the
# flow's 20% margins. On the tree of trial ct3 this found 6,684 slew and 61
# capacitance violations that the placement estimates had passed, and took
# the pins over the slew limit at ss from 1,519 to 526 (run r7).
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_gate_cloning -skip_last_gasp
repair_timing -hold -hold_margin 0.1
global_route -start_incremental
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ANTENNAS
# The stock repair after global route left 286 nets over the antenna rule in
# the GDS of run r3. This repair takes its place, with a margin of 30% for
# the length that detailed routing adds to each net's global route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
