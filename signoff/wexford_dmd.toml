include = "signoff/wexford_dmd.limits.toml"
name = "wexford_dmd-$variant"
design = "design.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

[vars]
variant = "base"

[files]
synth = "build/$variant/results/1_2_yosys.v"
odb = "build/$variant/results/6_final.odb"
gds = "build/$variant/results/6_final.gds"

# CLOCK GATES WHILE IDLE
# The detector's gate left open showed at no port in the mutant check, so
# this bench fails on any edge of the four unit gated clocks inside the
# workload's idle window. Sign-off runs it for coverage and mutants only.
[[extra_bench]]
top = "idle_gates_tb"
files = ["tb/wexford_dmd_tb.sv", "tb/idle_gate_watch.sv", "tb/idle_gates_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=workload"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"   # the kit's LEF with antenna gate areas, made by flow/kit_views.py

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SHIFT MODE PORTS
[[timing.port]]
name = ["smp_*", "dec_*", "s_axi_*", "irq", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# SCAN PORTS IN FUNCTIONAL MODE
# The chains are idle in func mode. Their ports take the decoder's budget of
# 40% of the clk period, the tightest one at the block's edge.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.128]
output_ns = [0.0, 5.128]

# MACRO PINS
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM view limits its address and mask pins to 0.04 ns, which no sky130hd cell meets at ss. They are held to the SDC's 0.5 ns design limit."

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops become scan flops after synthesis and are stitched into chains in the layout."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain changes clock, each clocked by the clock of the flop ahead of it."

# CROSSINGS
# Reset synchronizers run only in the functional mode. In scan modes the
# resets are bypassed and the chains are flushed by our own simulation.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n", "fe_rst_n"]
modes = ["func"]
reason = "Each reset is asserted asynchronously and released through a two-stage synchronizer in every domain it clears. rst_n clears the sample FIFOs' pointer pairs. fe_rst_n clears only its own synchronizers: in fe_clk the sample gate, whose level is written into each FIFO word, and in clk a synchronizer whose level goes through two more flops before it clears the framing at a clk edge."

# Synthesis merges the top bit of each binary pointer with the equal bit of
# its Gray copy, so the synchronizers also start at binary[4].
[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_fifo_r.wr_gray", "u_ingest.u_fifo_l.wr_gray", "u_ingest.u_fifo_r.rd_gray", "u_ingest.u_fifo_l.rd_gray", "u_ingest.u_fifo_r.wr_binary[4]", "u_ingest.u_fifo_l.wr_binary[4]", "u_ingest.u_fifo_r.rd_binary[4]", "u_ingest.u_fifo_l.rd_binary[4]"]
reason = "Gray-coded FIFO pointers, one bit changing per write or read, each bit through two flops in the reading domain."

[[crossing]]
scheme = "qualified"
from = ["u_ingest.u_fifo_r.storage", "u_ingest.u_fifo_l.storage"]
reason = "FIFO words are written in fe_clk and read in clk only once the synchronized write pointer shows them written, and are not rewritten until the synchronized read pointer shows them read. Bit 16 of the LHCP words is the sample gate's level, which the storage flop samples at the write like any other sample bit."

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "The block answers only OKAY (00) and SLVERR (10), so bit 0 of both responses is always 0."

# HAND-OFF MODELS
# Written by make views into build/VARIANT/views and committed under views/.
[[rebuilt]]
committed = "views/$variant/wexford_dmd.lef"
built = "build/$variant/views/wexford_dmd.lef"

[[rebuilt]]
committed = "views/$variant/wexford_dmd_*.lib"
built = "build/$variant/views/wexford_dmd_*.lib"
