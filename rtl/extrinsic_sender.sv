// Extrinsic words from the extrinsic memory to the decoder, in order.
module extrinsic_sender (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,        // pulse
  input  logic [9:0]  words_written,     // words 0 to words_written-1 are in memory
  output logic        pass_done,         // pulse: word 511 accepted
  // EXTRINSIC MEMORY PORT 1
  output logic        mem_en,
  output logic [8:0]  mem_addr,
  input  logic [31:0] mem_rdata,         // two cycles after the request
  // DECODER PINS
  output logic        dec_extrinsic_valid,
  output logic [31:0] dec_extrinsic_data,
  input  logic        dec_extrinsic_ready
);
endmodule
