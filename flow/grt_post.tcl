# ANTENNAS
# The stock repair after global route left 286 nets over the antenna rule in
# the GDS of run r3. A second repair with a margin of 30% covers the length
# that detailed routing adds to each net's global route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
