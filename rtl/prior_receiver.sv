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

  // PIN REGISTERS
  logic        valid_in;
  logic [31:0] data_in;
  logic        ready_seen;               // dec_prior_ready one cycle late
  logic        armed;
  logic        accepted;                 // a word moved at the last edge
  logic [10:0] committed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in   <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      valid_in   <= dec_prior_valid;
      ready_seen <= dec_prior_ready;
    end
  end

  always_ff @(posedge clk) begin
    data_in <= dec_prior_data;
  end

  assign accepted = valid_in & ready_seen;

  // MEMORY WRITE
  assign mem_en     = accepted;
  assign mem_addr   = word_count[8:0];
  assign mem_wdata  = data_in;
  assign first_word = accepted & (word_count == 10'd0);

  // READY AND COUNT
  // Valid is seen only a cycle late, so ready is raised only if the word
  // that may move while ready is high now still leaves room for one more.
  assign committed = {1'b0, word_count} + {10'd0, accepted} + {10'd0, dec_prior_ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed           <= 1'b0;
      word_count      <= 10'd0;
      dec_prior_ready <= 1'b0;
    end else if (arm) begin
      armed           <= 1'b1;
      word_count      <= 10'd0;
      dec_prior_ready <= 1'b1;
    end else begin
      word_count      <= word_count + {9'd0, accepted};
      dec_prior_ready <= armed & (committed < 11'd512);
    end
  end

endmodule
