// Per-segment gain, noise and combining weights of both channels.
module channel_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_clk,          // gated clocks, RHCP lane in bit 0
  input  logic        pass_start,        // pulse
  input  logic [2:0]  pass_num,
  input  logic [1:0]  pattern_tail,      // pattern bits {63, 62}
  input  logic signed [21:0] pre_sum_c_r,
  input  logic [19:0] pre_sum_p_r,
  input  logic [21:0] pre_sum_r_r,
  input  logic signed [21:0] pre_sum_c_l,
  input  logic [19:0] pre_sum_p_l,
  input  logic [21:0] pre_sum_r_l,
  input  logic [9:0]  prior_count,       // prior words readable this pass
  // SAMPLE PORT 0, PROCESSING BANK
  output logic        rd0_en,
  output logic [9:0]  rd0_index,
  input  logic [31:0] rd0_data_r,        // two cycles after the request
  input  logic [31:0] rd0_data_l,
  // SAMPLE PORT 1, SEGMENT 0 ONLY
  output logic        fast,              // segment 0 of a feedback pass: owns sample and prior port 1
  output logic        rd1_en,
  output logic [9:0]  rd1_index,
  input  logic [31:0] rd1_data_r,
  input  logic [31:0] rd1_data_l,
  // PRIOR PORT 1
  input  logic        prior_slot,        // 0: estimator's cycle, 1: combiner's
  output logic        prior_en,
  output logic [8:0]  prior_addr,
  input  logic [31:0] prior_rdata,
  // WEIGHTS, ONE SET A SEGMENT
  output logic        weight_valid,
  input  logic        weight_ready,
  output logic [11:0] weight_r,
  output logic [11:0] weight_l,
  output logic [9:0]  weight_energy
);
endmodule
