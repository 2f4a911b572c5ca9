# CLOCKS
# In scan shift the top level drives every clock port directly at 10 MHz.
create_clock -name clk -period 100.0 [get_ports clk]
create_clock -name axi_clk -period 100.0 [get_ports axi_clk]
create_clock -name fe_clk -period 100.0 [get_ports fe_clk]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift holds the scan enable and test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# SAMPLES (fe_clk)
set sample_inputs [get_ports {smp_valid smp_start smp_data[*]}]
set fe_outside [at_mean_arrival fe_clk]
set_input_delay {*}$fe_outside -max 20.0 $sample_inputs
set_input_delay {*}$fe_outside -min 0.0 $sample_inputs

# DECODER BUSES AND SCAN PORTS (clk)
set core_inputs [get_ports {dec_prior_valid dec_prior_data[*] dec_extrinsic_ready scan_in[*]}]
set core_outputs [get_ports {dec_prior_ready dec_extrinsic_valid dec_extrinsic_data[*] scan_out[*]}]
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 20.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 20.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# AXI4-LITE (axi_clk)
set axi_inputs [get_ports {s_axi_*} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_* irq} -filter "direction == output"]
set axi_outside [at_mean_arrival axi_clk]
set_input_delay {*}$axi_outside -max 20.0 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 20.0 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# RESETS
# The tester holds every reset inactive while it shifts. The bound matches
# the functional mode, and hold is not checked because each reset is
# asserted asynchronously.
set reset_inputs [get_ports {rst_n axi_rst_n fe_rst_n}]
set_max_delay 12.82 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# FRONT-END CROSSINGS (fe_clk and clk)
# The functional crossings stay bounded as in the functional mode, because
# their words are not captured while the scan enable is high.
set_max_delay 12.82 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk]
set_max_delay 12.82 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fe_clk]
