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

  // PIN REGISTERS
  // Only the output registers' load enable sees dec_extrinsic_ready. The
  // rest of the unit learns of a load one cycle later from registered copies,
  // and every word read stays in the skid registers until then.
  logic        ready_seen;
  logic        valid_seen;
  logic        load;

  assign load = ~dec_extrinsic_valid | dec_extrinsic_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      valid_seen <= 1'b0;
    end else begin
      ready_seen <= dec_extrinsic_ready;
      valid_seen <= dec_extrinsic_valid;
    end
  end

  // SKID REGISTERS
  logic [31:0] skid [3];                 // oldest in entry 0
  logic [1:0]  skid_count;
  logic [1:0]  held;                     // entries not yet loaded
  logic [1:0]  read_pending;             // {two cycles ago, one cycle ago}
  logic        arrive;
  logic        source_valid;
  logic        source_seen;
  logic        popped;
  logic [31:0] source_data;

  assign arrive = read_pending[1];
  assign popped = source_seen & (~valid_seen | ready_seen);
  assign held   = skid_count - {1'b0, popped};

  assign source_valid = (held != 2'd0) | arrive;

  always_comb begin
    if (held == 2'd0) begin
      source_data = mem_rdata;
    end else if (popped) begin
      source_data = skid[1];
    end else begin
      source_data = skid[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count  <= 2'd0;
      source_seen <= 1'b0;
    end else if (pass_start) begin
      skid_count  <= 2'd0;
      source_seen <= 1'b0;
    end else begin
      skid_count  <= held + {1'b0, arrive};
      source_seen <= source_valid;
    end
  end

  // Every word read enters the skid registers, even one that the output
  // registers take at the same edge.
  always_ff @(posedge clk) begin
    if (arrive && (held == 2'd0)) begin
      skid[0] <= mem_rdata;
    end else if (popped) begin
      skid[0] <= skid[1];
    end

    if (arrive && (held == 2'd1)) begin
      skid[1] <= mem_rdata;
    end else if (popped) begin
      skid[1] <= skid[2];
    end

    if (arrive && (held == 2'd2)) begin
      skid[2] <= mem_rdata;
    end
  end

  // MEMORY READS
  // A read is issued only if the words held, arriving and in flight leave
  // an entry free for it.
  logic [9:0] read_index;
  logic [2:0] occupancy;

  assign occupancy = {1'b0, held} + {2'd0, arrive} + {2'd0, read_pending[0]};
  assign mem_en    = ~pass_start & ~read_index[9] & (read_index < words_written) & (occupancy < 3'd3);
  assign mem_addr  = read_index[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index   <= 10'd0;
      read_pending <= 2'b00;
    end else if (pass_start) begin
      read_index   <= 10'd0;
      read_pending <= 2'b00;
    end else begin
      read_index   <= read_index + {9'd0, mem_en};
      read_pending <= {read_pending[0], mem_en};
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_extrinsic_valid <= 1'b0;
      dec_extrinsic_data  <= 32'd0;
    end else if (load) begin
      dec_extrinsic_valid <= source_valid;
      dec_extrinsic_data  <= source_data;
    end
  end

  // ACCEPTED WORDS
  logic [8:0] sent_count;
  logic       accepted;                  // a word moved at the last edge

  assign accepted  = valid_seen & ready_seen;
  assign pass_done = accepted & (sent_count == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_count <= 9'd0;
    end else if (pass_start) begin
      sent_count <= 9'd0;
    end else if (accepted) begin
      sent_count <= sent_count + 9'd1;
    end
  end

endmodule
