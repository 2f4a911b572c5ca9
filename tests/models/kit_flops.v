// As the kit's sequential primitives are evaluated in Verilator, a flop on a
// gated clock can take the value that a flop on the free clock loaded at the
// same edge. These modules replace them in gate-level runs, with nonblocking
// updates, and must be read ahead of the kit's primitives.v.
//
// A reset that is asserted from time zero makes no edge, and a flop behind a
// closed clock gate would then keep its random start value. Each flop with a
// reset or set therefore also wakes once at 1 ps, ahead of every clock edge
// of the bench, and takes its reset or its D input, either being a legal
// power-on state.

module sky130_fd_sc_hd__udp_dff$P (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PR (output reg Q, input D, input CLK, input RESET);
  reg power_on = 1'b0;
  initial #0.001 power_on = 1'b1;
  always @(posedge CLK or posedge RESET or posedge power_on) Q <= RESET ? 1'b0 : D;
endmodule

module sky130_fd_sc_hd__udp_dff$PS (output reg Q, input D, input CLK, input SET);
  reg power_on = 1'b0;
  initial #0.001 power_on = 1'b1;
  always @(posedge CLK or posedge SET or posedge power_on) Q <= SET ? 1'b1 : D;
endmodule

// Set dominates reset, as in the kit's table.
module sky130_fd_sc_hd__udp_dff$NSR (output reg Q, input SET, input RESET, input CLK_N, input D);
  reg power_on = 1'b0;
  initial #0.001 power_on = 1'b1;
  always @(posedge CLK_N or posedge SET or posedge RESET or posedge power_on) Q <= SET ? 1'b1 : RESET ? 1'b0 : D;
endmodule
