// Sliding-window four-state max* detector, one bit a cycle.
module detector #(
  parameter int WINDOW_LENGTH = 32
) (
  input  logic        clk,               // gated
  input  logic        rst_n,
  input  logic        pass_start,        // pulse
  input  logic [1:0]  init_state,        // pattern bits {63, 62}
  // BIT STREAM FROM THE COMBINER
  input  logic        bit_valid,
  input  logic        bit_last,
  input  logic signed [12:0] bit_za,
  input  logic signed [12:0] bit_zb,
  input  logic [9:0]  bit_energy,
  input  logic signed [7:0]  bit_prior,
  // APP OUTPUTS
  output logic        app0_valid,
  output logic [10:0] app0_index,
  output logic signed [19:0] app0_llr,
  output logic signed [7:0]  app0_prior,
  output logic        app1_valid,
  output logic [10:0] app1_index,
  output logic signed [19:0] app1_llr,
  output logic signed [7:0]  app1_prior
);
endmodule
