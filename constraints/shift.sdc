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
# The tester holds every reset inactive while it shifts. In scan mode the
# reset synchronizers pass the pins straight through, so a reset pin would
# otherwise reach the data pins of the flops that sample reset levels.
set_case_analysis 1 [get_ports {rst_n axi_rst_n fe_rst_n}]

# FRONT-END CROSSINGS (fe_clk and clk)
# In shift every clock comes from the tester, so scan links between the
# domains are timed as synchronous paths. The functional crossings keep the
# functional mode's bounds on the receiving registers' data pins, which take
# nothing while the scan enable is high.
set fe_to_core [get_pins {u_ingest.in_l*/D u_ingest.in_r*/D u_ingest.in_start*/D u_ingest.in_open*/D u_ingest.u_fifo_?.g_pointer_sync*.u_write_pointer.stage1*/D}]
set core_to_fe [get_pins {u_ingest.u_fifo_?.g_pointer_sync*.u_read_pointer.stage1*/D}]
set_max_delay 12.82 -ignore_clock_latency -from [get_clocks fe_clk] -to $fe_to_core
set_false_path -hold -from [get_clocks fe_clk] -to $fe_to_core
set_max_delay 12.82 -ignore_clock_latency -from [get_clocks clk] -to $core_to_fe
set_false_path -hold -from [get_clocks clk] -to $core_to_fe
