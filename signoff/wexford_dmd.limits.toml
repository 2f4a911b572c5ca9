kind = "block"
kit = "sky130hd"
cells = 68000                          # twice the planned 34,000

[limits]
ir_drop_pct = 3                        # per rail

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.82
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 25.64
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.4]

# PORTS

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 11.5]
output_ns = [0.0, 11.5]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# THROUGHPUT

[[goal]]
figure = "bench_pass_cycles"
max = 2200

[[goal]]
figure = "bench_block_cycles"
max = 11000

[[goal]]
figure = "throughput_mbps"
value = "2048 * 78.0 / bench_block_cycles"
min = 14.5

# OUTLINE
# 1.6:1 at 46% utilization of the frozen RTL's cells, taps and macros:
# die 3,642.28 x 2,276.64 um, core 3,622.04 x 2,254.88 um.

[[goal]]
figure = "die_area_um2"
max = 8292160.34
