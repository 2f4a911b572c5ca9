# CLOCKS
create_clock -name clk -period 12.82 [get_ports clk]
create_clock -name axi_clk -period 25.64 [get_ports axi_clk]
create_clock -name fe_clk -period 50.0 [get_ports fe_clk]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# axi_clk is clk divided by two outside the block, and the two rising edges
# may differ by up to 0.5 ns at the pins in either direction. That skew is
# added to the uncertainty of every path between them.
set_clock_uncertainty -setup 0.90 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 0.90 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.55 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 0.55 -from [get_clocks axi_clk] -to [get_clocks clk]

# MODE
# Functional mode holds the scan enable and test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# SAMPLES (fe_clk)
set sample_inputs [get_ports {smp_valid smp_start smp_data[*]}]
set fe_outside [at_mean_arrival fe_clk]
set_input_delay {*}$fe_outside -max 20.0 $sample_inputs
set_input_delay {*}$fe_outside -min 0.0 $sample_inputs

# DECODER BUSES (clk, 40% of the period)
set decoder_inputs [get_ports {dec_prior_valid dec_prior_data[*] dec_extrinsic_ready}]
set decoder_outputs [get_ports {dec_prior_ready dec_extrinsic_valid dec_extrinsic_data[*]}]
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 5.128 $decoder_inputs
set_input_delay {*}$core_outside -min 0.0 $decoder_inputs
set_output_delay {*}$core_outside -max 5.128 $decoder_outputs
set_output_delay {*}$core_outside -min 0.0 $decoder_outputs

# AXI4-LITE (axi_clk)
set axi_inputs [get_ports {s_axi_*} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_* irq} -filter "direction == output"]
set axi_outside [at_mean_arrival axi_clk]
set_input_delay {*}$axi_outside -max 11.5 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 11.5 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# SCAN PORTS (clk)
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 5.128 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max 5.128 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# RESETS
# Each reset is asserted asynchronously and released through a synchronizer
# in its own domain. The bound keeps the release at every synchronizer within
# one core clock period of the pin, and hold is not checked because the
# synchronizer absorbs the arrival.
set reset_inputs [get_ports {rst_n axi_rst_n fe_rst_n}]
set_max_delay 12.82 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# FRONT-END CROSSINGS (fe_clk and clk)
# fe_clk is asynchronous to clk. The FIFO Gray pointers are synchronized, and
# FIFO words are read only once the synchronized pointer shows them written.
# The bound keeps the skew between pointer bits and the word under one core
# clock period, and hold is meaningless across the crossing. The exceptions
# end on the data pins of the receiving registers only, so scan links between
# the domains keep their checks.
set fe_to_core [get_pins {u_ingest.in_l*/D u_ingest.in_r*/D u_ingest.in_start*/D u_ingest.in_open*/D u_ingest.u_fifo_?.g_pointer_sync*.u_write_pointer.stage1*/D}]
set core_to_fe [get_pins {u_ingest.u_fifo_?.g_pointer_sync*.u_read_pointer.stage1*/D}]
set_max_delay 12.82 -ignore_clock_latency -from [get_clocks fe_clk] -to $fe_to_core
set_false_path -hold -from [get_clocks fe_clk] -to $fe_to_core
set_max_delay 12.82 -ignore_clock_latency -from [get_clocks clk] -to $core_to_fe
set_false_path -hold -from [get_clocks clk] -to $core_to_fe

# SCAN LINKS BETWEEN CLOCKS
# Where a chain changes clock, a lockup latch drives the first flop of the
# next domain. With the scan enable low these links carry nothing, and fe_clk
# is asynchronous to the clocks on either side. Each link gets a finite bound
# of one axi_clk period and no hold check.
set scan_links [get_pins scan_lockup_*/Q]
set_max_delay 25.64 -ignore_clock_latency -through $scan_links
set_false_path -hold -through $scan_links
