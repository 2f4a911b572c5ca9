// Behavioural model of the kit's clock gate, for simulation of the RTL.
module sky130_fd_sc_hd__sdlclkp_4 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);

  reg enable_latch;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
