# The flow times the functional mode with the scan enable and test mode free.
# Repair then buffers their nets, which it leaves alone while they are held
# constant (run r4 went to sign-off with 1.9 ns of slew at the scan enable
# leaves and no buffer on scan_mode), and it mends hold on the shift paths,
# which sign-off times in the shift mode.
source constraints/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
