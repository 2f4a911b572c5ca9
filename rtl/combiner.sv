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
  input  logic [12:0] weight_energy,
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
  output logic [12:0] bit_energy,
  output logic signed [7:0]  bit_prior   // u, the weighted prior
);
  // PASS STATE
  logic        pass_zero;
  logic [11:0] bit_index;                // next bit to emit
  logic [10:0] sample_index;             // next sample word to request
  logic [9:0]  prior_index;              // next prior word to request
  logic [5:0]  popped;                   // weight sets taken this pass

  // SEGMENT READINESS
  // A segment's priors are in memory once the estimator has its weights,
  // and in a feedback pass sample port 1 is free by then, so reads of a
  // segment wait for its weight set.
  logic sample_segment_ready;
  logic prior_segment_ready;

  assign sample_segment_ready = (popped > {1'b0, sample_index[9:5]})
                              | ((popped == {1'b0, sample_index[9:5]}) & weight_valid);
  assign prior_segment_ready  = (popped > {1'b0, prior_index[8:4]})
                              | ((popped == {1'b0, prior_index[8:4]}) & weight_valid);

  // READ REQUESTS
  logic [1:0] sample_outstanding;        // requested and not yet used
  logic [1:0] prior_outstanding;
  logic       sample_request;
  logic       prior_request;

  assign sample_request = ~sample_index[10] & (sample_outstanding != 2'd3)
                        & (pass_zero | sample_segment_ready);
  assign prior_request  = ~pass_zero & prior_slot & ~prior_index[9] & (prior_outstanding != 2'd2)
                        & prior_segment_ready;

  assign rd_en      = sample_request;
  assign rd_index   = sample_index[9:0];
  assign prior_en   = prior_request;
  assign prior_addr = prior_index[8:0];

  // READ DATA
  logic [1:0]  sample_delay;
  logic [1:0]  prior_delay;
  logic [63:0] sample_entry [3];         // {RHCP, LHCP} words
  logic [31:0] prior_entry [2];
  logic [1:0]  sample_write;
  logic [1:0]  sample_read;
  logic        prior_write;
  logic        prior_read;
  logic [1:0]  sample_stored;
  logic [1:0]  prior_stored;

  always_ff @(posedge clk) begin
    if (sample_delay[1]) begin
      sample_entry[sample_write] <= {rd_data_r, rd_data_l};
    end
    if (prior_delay[1]) begin
      prior_entry[prior_write] <= prior_rdata;
    end
  end

  // EMIT
  logic emit;
  logic use_sample;
  logic use_prior;

  assign emit         = ~bit_index[11] & (sample_stored != 2'd0)
                      & (pass_zero | (prior_stored != 2'd0))
                      & ((bit_index[5:0] != 6'd0) | weight_valid);
  assign weight_ready = emit & (bit_index[5:0] == 6'd0);
  assign use_sample   = emit & bit_index[0];
  assign use_prior    = emit & (bit_index[1:0] == 2'd3) & ~pass_zero;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_zero          <= 1'b0;
      bit_index          <= 12'd2048;
      sample_index       <= 11'd1024;
      prior_index        <= 10'd512;
      popped             <= 6'd0;
      sample_outstanding <= 2'd0;
      prior_outstanding  <= 2'd0;
      sample_delay       <= 2'b00;
      prior_delay        <= 2'b00;
      sample_write       <= 2'd0;
      sample_read        <= 2'd0;
      prior_write        <= 1'b0;
      prior_read         <= 1'b0;
      sample_stored      <= 2'd0;
      prior_stored       <= 2'd0;
    end else if (pass_start) begin
      pass_zero          <= pass_num == 3'd0;
      bit_index          <= 12'd0;
      sample_index       <= 11'd0;
      prior_index        <= 10'd0;
      popped             <= 6'd0;
      sample_outstanding <= 2'd0;
      prior_outstanding  <= 2'd0;
      sample_delay       <= 2'b00;
      prior_delay        <= 2'b00;
      sample_write       <= 2'd0;
      sample_read        <= 2'd0;
      prior_write        <= 1'b0;
      prior_read         <= 1'b0;
      sample_stored      <= 2'd0;
      prior_stored       <= 2'd0;
    end else begin
      sample_delay       <= {sample_delay[0], sample_request};
      prior_delay        <= {prior_delay[0], prior_request};
      sample_outstanding <= sample_outstanding + {1'b0, sample_request} - {1'b0, use_sample};
      prior_outstanding  <= prior_outstanding + {1'b0, prior_request} - {1'b0, use_prior};
      sample_stored      <= sample_stored + {1'b0, sample_delay[1]} - {1'b0, use_sample};
      prior_stored       <= prior_stored + {1'b0, prior_delay[1]} - {1'b0, use_prior};
      if (sample_request) begin
        sample_index <= sample_index + 11'd1;
      end
      if (prior_request) begin
        prior_index <= prior_index + 10'd1;
      end
      if (sample_delay[1]) begin
        sample_write <= (sample_write == 2'd2) ? 2'd0 : sample_write + 2'd1;
      end
      if (use_sample) begin
        sample_read <= (sample_read == 2'd2) ? 2'd0 : sample_read + 2'd1;
      end
      if (prior_delay[1]) begin
        prior_write <= ~prior_write;
      end
      if (use_prior) begin
        prior_read <= ~prior_read;
      end
      if (emit) begin
        bit_index <= bit_index + 12'd1;
      end
      if (weight_ready) begin
        popped <= popped + 6'd1;
      end
    end
  end

  // BIT SELECT
  logic [63:0]       sample_head;
  logic [31:0]       prior_head;
  logic [31:0]       word_r;
  logic [31:0]       word_l;
  logic              select_valid;
  logic              select_last;
  logic signed [7:0] active_r;
  logic signed [7:0] inactive_r;
  logic signed [7:0] active_l;
  logic signed [7:0] inactive_l;
  logic signed [7:0] llr;

  assign sample_head = sample_entry[sample_read];
  assign prior_head  = prior_entry[prior_read];
  assign word_r      = sample_head[63:32];
  assign word_l      = sample_head[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_last  <= 1'b0;
    end else begin
      select_valid <= emit;
      select_last  <= emit & (bit_index == 12'd2047);
    end
  end

  // Even bits are active on I, odd bits on Q.
  always_ff @(posedge clk) begin
    if (bit_index[0]) begin
      active_r   <= word_r[23:16];
      inactive_r <= word_r[31:24];
      active_l   <= word_l[23:16];
      inactive_l <= word_l[31:24];
    end else begin
      active_r   <= word_r[15:8];
      inactive_r <= word_r[7:0];
      active_l   <= word_l[15:8];
      inactive_l <= word_l[7:0];
    end
    llr <= pass_zero ? 8'sd0 : prior_head[8*bit_index[1:0] +: 8];
  end

  // SEGMENT WEIGHTS
  logic [11:0] segment_weight_r;
  logic [11:0] segment_weight_l;
  logic [12:0] segment_energy;

  always_ff @(posedge clk) begin
    if (weight_ready) begin
      segment_weight_r <= weight_r;
      segment_weight_l <= weight_l;
      segment_energy   <= weight_energy;
    end
  end

  // PRODUCTS
  // Each weight is split into 6-bit halves. The four partial products of a
  // rail are summed in the next stage, which keeps the 12 by 8 products out
  // of a single cycle.
  logic               product_valid;
  logic               product_last;
  logic signed [14:0] active_high [2];   // RHCP in index 0
  logic signed [14:0] active_low [2];
  logic signed [14:0] inactive_high [2];
  logic signed [14:0] inactive_low [2];
  logic signed [12:0] product_prior;
  logic [12:0]        product_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= select_valid;
      product_last  <= select_last;
    end
  end

  always_ff @(posedge clk) begin
    active_high[0]   <= $signed({1'b0, segment_weight_r[11:6]}) * active_r;
    active_low[0]    <= $signed({1'b0, segment_weight_r[5:0]}) * active_r;
    active_high[1]   <= $signed({1'b0, segment_weight_l[11:6]}) * active_l;
    active_low[1]    <= $signed({1'b0, segment_weight_l[5:0]}) * active_l;
    inactive_high[0] <= $signed({1'b0, segment_weight_r[11:6]}) * inactive_r;
    inactive_low[0]  <= $signed({1'b0, segment_weight_r[5:0]}) * inactive_r;
    inactive_high[1] <= $signed({1'b0, segment_weight_l[11:6]}) * inactive_l;
    inactive_low[1]  <= $signed({1'b0, segment_weight_l[5:0]}) * inactive_l;
    product_prior    <= llr * $signed({1'b0, prior_weight});
    product_energy   <= segment_energy;
  end

  // OUTPUTS
  logic signed [20:0] sum_active;
  logic signed [20:0] sum_inactive;
  logic signed [7:0]  weighted_prior;

  assign sum_active     = (21'(active_high[0]) <<< 6) + 21'(active_low[0])
                        + (21'(active_high[1]) <<< 6) + 21'(active_low[1]);
  assign sum_inactive   = (21'(inactive_high[0]) <<< 6) + 21'(inactive_low[0])
                        + (21'(inactive_high[1]) <<< 6) + 21'(inactive_low[1]);
  assign weighted_prior = 8'(product_prior >>> 5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
      bit_last  <= 1'b0;
    end else begin
      bit_valid <= product_valid;
      bit_last  <= product_last;
    end
  end

  always_ff @(posedge clk) begin
    bit_za     <= 13'(sum_active >>> 8);
    bit_zb     <= 13'(sum_inactive >>> 8);
    bit_energy <= product_energy;
    bit_prior  <= weighted_prior;
  end

endmodule
