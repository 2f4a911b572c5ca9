// Maximal-ratio combining of both channels and prior weighting, one bit a cycle.
module combiner (
  input  logic        clk,               // gated
  input  logic        rst_n,
  input  logic        pass_start,        // pulse
  input  logic [2:0]  pass_num,
  input  logic [4:0]  prior_weight,      // w_p of this pass
  // WEIGHTS
  input  logic        weight_valid,
  output logic        weight_ready,
  input  logic [11:0] weight_r,
  input  logic [11:0] weight_l,
  input  logic [9:0]  weight_energy,
  // SAMPLE PORT 1, PROCESSING BANK
  output logic        rd_en,
  output logic [9:0]  rd_index,
  input  logic [31:0] rd_data_r,         // two cycles after the request
  input  logic [31:0] rd_data_l,
  // PRIOR PORT 1
  input  logic        prior_slot,
  output logic        prior_en,
  output logic [8:0]  prior_addr,
  input  logic [31:0] prior_rdata,
  // BIT STREAM TO THE DETECTOR
  output logic        bit_valid,
  output logic        bit_last,          // bit 2047
  output logic signed [12:0] bit_za,
  output logic signed [12:0] bit_zb,
  output logic [9:0]  bit_energy,
  output logic signed [7:0]  bit_prior   // u, the weighted prior
);
endmodule
