// As the kit's sequential primitives are evaluated in Verilator, a flop on a
// gated clock can take the value that a flop on the free clock loaded at the
// same edge. These modules replace them in gate-level runs, with nonblocking
// updates, and must be read ahead of the kit's primitives.v.

module sky130_fd_sc_hd__udp_dff$P (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PR (output reg Q, input D, input CLK, input RESET);
  always @(posedge CLK or posedge RESET) Q <= RESET ? 1'b0 : D;
endmodule

module sky130_fd_sc_hd__udp_dff$PS (output reg Q, input D, input CLK, input SET);
  always @(posedge CLK or posedge SET) Q <= SET ? 1'b1 : D;
endmodule

// Set dominates reset, as in the kit's table.
module sky130_fd_sc_hd__udp_dff$NSR (output reg Q, input SET, input RESET, input CLK_N, input D);
  always @(posedge CLK_N or posedge SET or posedge RESET) Q <= SET ? 1'b1 : RESET ? 1'b0 : D;
endmodule
