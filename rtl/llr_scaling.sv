// Extrinsic LLRs from APP LLRs, gathered into words for the extrinsic memory.
module llr_scaling #(
  parameter int WINDOW_LENGTH = 32
) (
  input  logic        clk,               // gated with the detector
  input  logic        rst_n,
  input  logic        pass_start,        // pulse
  input  logic [4:0]  llr_scale,
  input  logic        app0_valid,
  input  logic [10:0] app0_index,
  input  logic signed [19:0] app0_llr,
  input  logic signed [7:0]  app0_prior,
  input  logic        app1_valid,
  input  logic [10:0] app1_index,
  input  logic signed [19:0] app1_llr,
  input  logic signed [7:0]  app1_prior,
  // EXTRINSIC MEMORY PORT 0
  output logic        mem_en,
  output logic [8:0]  mem_addr,
  output logic [31:0] mem_wdata,
  output logic [9:0]  words_written      // words 0 to words_written-1 are written
);
endmodule
