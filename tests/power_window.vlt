`verilator_config

// Only the design is traced, because Verilator ignores the scope given to $dumpvars. The
// testbench's real variables would otherwise reach the VCD, and OpenSTA's reader takes a real
// value whose identifier code begins with '#' for a timestamp and stops.
tracing_off -scope "power_window_tb*"
tracing_on -scope "power_window_tb.bench.dut*"
