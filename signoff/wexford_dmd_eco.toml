include = "signoff/wexford_dmd.limits.toml"
name = "wexford_dmd-eco"
design = "design.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

# The ECO adds no logic, so the synthesized netlist is the base's, copied
# beside the ECO's layout by make eco.
[files]
synth = "build/eco/results/1_2_yosys.v"
odb = "build/eco/results/6_final.odb"
gds = "build/eco/results/6_final.gds"

# HAND-OFF MODELS
[[rebuilt]]
committed = "views/eco/wexford_dmd.lef"
built = "build/eco/views/wexford_dmd.lef"

[[rebuilt]]
committed = "views/eco/wexford_dmd_*.lib"
built = "build/eco/views/wexford_dmd_*.lib"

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
sdc = ["constraints/eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# FROZEN DESIGN
# The ECO starts from the base's finished layout. Only the decoder pins
# leave their edge, and only cells on their port paths may be added or
# resized.
[frozen]
start = "build/base/results/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
    "dec_prior_*",                     # pins moved to the north edge
    "dec_extrinsic_*",
    # MOVED CELLS, written by eco/frozen_except.py from the ECO's change report
    "_164766_",
    "output3611",
    "output3612",
    "output3614",
    "output3622",
    "output3624",
    "output3625",
    "output3627",
    "output3639",
    "wire12256",
    "wire12259",
    "wire12263",
    "wire12283",
    "wire12362",
    "wire12368",
    "wire12384",
    "wire12390",
    "wire12405",
    "wire12407",
    "wire12409",
    "wire12433",
    "wire12441",
    "wire12446",
    "wire12457",
    "wire12458",
    "wire12459",
    "wire12469",
    "wire12470",
    "wire12472",
    "wire12473",
    "wire12474",
    "wire12475",
    "wire12504",
    "wire12506",
    "wire12531",
    "wire12532",
    "wire12534",
    "wire12536",
    "wire15511",
    "wire15518",
]
reason = "The specification's change order moves both decoder buses to the north edge in the ECO revision, so their pins change edge, order and shape. The repeaters between those pins and their registers are resized and added by the ECO's repair, and legalization moves only those, each listed by name. Antenna diodes are added where the reroute needs them. Every other cell keeps its place."

# DECODER PORTS IN THE ECO REVISION
# The first [[timing.port]] entry that matches a port binds, and the locked
# dec_* entry at 40% comes first. An entry at 7.0 ns here would be read and
# never used, so scripts/check_eco_sdc.py holds the ECO's SDC to 7.0 ns in
# and out instead.

# SHIFT MODE PORTS
[[timing.port]]
name = ["smp_*", "dec_*", "s_axi_*", "irq", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# SCAN PORTS IN FUNCTIONAL MODE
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
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n", "fe_rst_n"]
modes = ["func"]
reason = "Each reset is asserted asynchronously and released through a two-stage synchronizer in every domain it clears. rst_n clears the sample FIFOs' pointer pairs. fe_rst_n clears only its own synchronizers: in fe_clk the sample gate, whose level is written into each FIFO word, and in clk a synchronizer whose level goes through two more flops before it clears the framing at a clk edge."

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_fifo_r.wr_gray", "u_ingest.u_fifo_l.wr_gray", "u_ingest.u_fifo_r.rd_gray", "u_ingest.u_fifo_l.rd_gray", "u_ingest.u_fifo_r.wr_binary[4]", "u_ingest.u_fifo_l.wr_binary[4]", "u_ingest.u_fifo_r.rd_binary[4]", "u_ingest.u_fifo_l.rd_binary[4]"]
reason = "Gray-coded FIFO pointers, one bit changing per write or read, each bit through two flops in the reading domain. Synthesis merges the top bit of each binary pointer with the equal bit of its Gray copy, so the synchronizers also start at binary[4]."

[[crossing]]
scheme = "qualified"
from = ["u_ingest.u_fifo_r.storage", "u_ingest.u_fifo_l.storage"]
reason = "FIFO words are written in fe_clk and read in clk only once the synchronized write pointer shows them written, and are not rewritten until the synchronized read pointer shows them read. Bit 16 of the LHCP words is the sample gate's level, which the storage flop samples at the write like any other sample bit."

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "The block answers only OKAY (00) and SLVERR (10), so bit 0 of both responses is always 0."

# ECO TARGETS
# The change order allows 2% of the base's instances to be added, moved or
# resized. Removed cells count as well.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_moved + cells_resized + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 2.0
