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

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

