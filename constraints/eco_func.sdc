source constraints/func.sdc

# DECODER BUSES IN THE ECO REVISION (clk, 55% of the period)
# The new delays replace the maximum values that the functional mode set on
# the same ports, clock and reference pin. The minimum values stay at 0.
set_input_delay {*}$core_outside -max 7.0 $decoder_inputs
set_output_delay {*}$core_outside -max 7.0 $decoder_outputs
