// The kit's clock gate models build their latch from a table primitive, and
// the simulator stopped with an internal error in V3Localize once a netlist
// held a hundred such gates, and so did an always_latch model. The idle-power
// bench later met the same error from its traced clock-tree nets, and now
// builds with -fno-gate. On run r12's netlist the scan flush bench also built
// and passed with the kit's own models in place of this one (Verilator
// 5.046, no tracing); the traced idle-power bench was not tried without it.
// This model keeps the cell's function, a latch open while CLK is low, and
// must be read ahead of the kit's cell models.

module sky130_fd_sc_hd__sdlclkp_4 (output GCLK, input SCE, input GATE, input CLK);
  reg enable;
  always @(CLK or GATE or SCE) begin
    if (!CLK) enable <= GATE | SCE;
  end
  assign GCLK = CLK & enable;
endmodule
