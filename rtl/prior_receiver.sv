// Prior words from the decoder into the prior memory.
module prior_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arm,               // pulse: accept the next 512 prior words
  output logic        first_word,        // pulse: word 0 of the armed transfer was accepted
  output logic [9:0]  word_count,        // words whose memory write was requested in an earlier cycle
  // DECODER PINS
  input  logic        dec_prior_valid,
  input  logic [31:0] dec_prior_data,
  output logic        dec_prior_ready,
  // PRIOR MEMORY PORT 0
  output logic        mem_en,
  output logic [8:0]  mem_addr,
  output logic [31:0] mem_wdata
);
endmodule
