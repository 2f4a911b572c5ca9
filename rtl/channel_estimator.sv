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
  output logic [12:0] weight_energy
);
  // PASS STATE
  logic       feedback;                  // pass 1 to 4, priors being read
  logic       pass_zero;
  logic       fast_q;
  logic [9:0] word;                      // next prior word
  logic       phase;                     // second sample word of the pair due
  logic [5:0] started;                   // segments whose reads have begun
  logic [5:0] popped;                    // weight sets taken this pass

  // READ REQUESTS
  // Reads of a new segment wait until at most one earlier set is unpopped,
  // so the weight queue never overflows.
  logic       word_written;
  logic       segment_open;
  logic       issue_fast;
  logic       issue_low;
  logic       issue_high;

  assign word_written = word < prior_count;
  assign segment_open = (word[3:0] != 4'd0) | (started - popped < 6'd2);
  assign issue_fast   = feedback & fast_q & word_written & segment_open;
  assign issue_low    = feedback & ~fast_q & ~phase & ~prior_slot & word_written & segment_open;
  assign issue_high   = phase;

  assign fast       = fast_q;
  assign prior_en   = issue_fast | issue_low;
  assign prior_addr = word[8:0];
  assign rd0_en     = issue_fast | issue_low | issue_high;
  assign rd0_index  = {word[8:0], issue_high};
  assign rd1_en     = issue_fast;
  assign rd1_index  = {word[8:0], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback  <= 1'b0;
      pass_zero <= 1'b0;
      fast_q    <= 1'b0;
      word      <= 10'd0;
      phase     <= 1'b0;
      started   <= 6'd0;
    end else if (pass_start) begin
      feedback  <= pass_num != 3'd0;
      pass_zero <= pass_num == 3'd0;
      fast_q    <= pass_num != 3'd0;
      word      <= 10'd0;
      phase     <= 1'b0;
      started   <= 6'd0;
    end else begin
      if ((issue_fast | issue_low) & (word[3:0] == 4'd0)) begin
        started <= started + 6'd1;
      end
      if (issue_fast & (word[3:0] == 4'd15)) begin
        fast_q <= 1'b0;
      end
      if (issue_low) begin
        phase <= 1'b1;
      end
      if (issue_high) begin
        phase <= 1'b0;
      end
      if (issue_fast | issue_high) begin
        word <= word + 10'd1;
      end
    end
  end

  // REQUEST DELAY
  // Bit i is set i + 1 cycles after the request. The lanes register their
  // inputs when the data returns, two cycles after the request, multiply a
  // cycle later and accumulate a cycle after that.
  logic [1:0] delay_low;
  logic [3:0] delay_group;               // fast request or second word of a pair
  logic [1:0] delay_fast;
  logic [3:0] delay_first;
  logic [4:0] delay_last;
  logic       delay_zero;                // pass 0 sums to the weight unit

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_low   <= '0;
      delay_group <= '0;
      delay_fast  <= '0;
      delay_first <= '0;
      delay_last  <= '0;
      delay_zero  <= 1'b0;
    end else if (pass_start) begin
      delay_low   <= '0;
      delay_group <= '0;
      delay_fast  <= '0;
      delay_first <= '0;
      delay_last  <= '0;
      delay_zero  <= pass_num == 3'd0;
    end else begin
      delay_low   <= {delay_low[0], issue_low};
      delay_group <= {delay_group[2:0], issue_fast | issue_high};
      delay_fast  <= {delay_fast[0], issue_fast};
      delay_first <= {delay_first[2:0], (issue_fast | issue_high) & (word[3:0] == 4'd0)};
      delay_last  <= {delay_last[3:0], (issue_fast | issue_high) & (word[3:0] == 4'd15)};
      delay_zero  <= 1'b0;
    end
  end

  // LANES
  logic signed [21:0] lane_sum_c [2];
  logic [19:0]        lane_sum_p [2];
  logic [21:0]        lane_sum_r [2];

  for (genvar c = 0; c < 2; c++) begin : g_lane
    estimator_lane #(
      .WITH_POWER (c == 0)
    ) u_lane (
      .clk           (lane_clk[c]),
      .pass_start    (pass_start),
      .pattern_tail  (pattern_tail),
      .hold          (delay_low[1]),
      .group_valid   (delay_group[1]),
      .group_fast    (delay_fast[1]),
      .sample0_data  ((c == 0) ? rd0_data_r : rd0_data_l),
      .sample1_data  ((c == 0) ? rd1_data_r : rd1_data_l),
      .prior_data    (prior_rdata),
      .accumulate    (delay_group[3]),
      .segment_first (delay_first[3]),
      .sum_c         (lane_sum_c[c]),
      .sum_p         (lane_sum_p[c]),
      .sum_r         (lane_sum_r[c])
    );
  end

  // The reference power depends on the references alone, so the RHCP lane
  // and the RHCP preamble sums supply it for both channels.
  logic [39:0] unused_power;

  assign unused_power = {lane_sum_p[1], pre_sum_p_l};

  // WEIGHT UNIT
  logic               sums_valid;
  logic signed [21:0] sums_c_r;
  logic signed [21:0] sums_c_l;
  logic [19:0]        sums_p;
  logic [21:0]        sums_r_r;
  logic [21:0]        sums_r_l;
  logic               set_valid;
  logic [11:0]        set_weight_r;
  logic [11:0]        set_weight_l;
  logic [12:0]        set_energy;

  assign sums_valid = delay_last[4] | delay_zero;
  assign sums_c_r   = pass_zero ? pre_sum_c_r : lane_sum_c[0];
  assign sums_c_l   = pass_zero ? pre_sum_c_l : lane_sum_c[1];
  assign sums_p     = pass_zero ? pre_sum_p_r : lane_sum_p[0];
  assign sums_r_r   = pass_zero ? pre_sum_r_r : lane_sum_r[0];
  assign sums_r_l   = pass_zero ? pre_sum_r_l : lane_sum_r[1];

  weight_unit u_weight_unit (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (pass_start),
    .sums_valid   (sums_valid),
    .sum_c_r      (sums_c_r),
    .sum_c_l      (sums_c_l),
    .sum_p        (sums_p),
    .sum_r_r      (sums_r_r),
    .sum_r_l      (sums_r_l),
    .set_valid    (set_valid),
    .set_weight_r (set_weight_r),
    .set_weight_l (set_weight_l),
    .set_energy   (set_energy)
  );

  // WEIGHT QUEUE
  // Pass 0 repeats its one set for all 32 segments.
  logic [36:0] queue_head;
  logic [36:0] queue_tail;
  logic [1:0]  queue_count;
  logic        pop;
  logic        dequeue;
  logic [36:0] new_set;

  assign new_set       = {set_weight_r, set_weight_l, set_energy};
  assign weight_valid  = queue_count != 2'd0;
  assign weight_r      = queue_head[36:25];
  assign weight_l      = queue_head[24:13];
  assign weight_energy = queue_head[12:0];
  assign pop           = weight_valid & weight_ready;
  assign dequeue       = pop & (~pass_zero | (popped == 6'd31));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      popped      <= 6'd0;
    end else if (pass_start) begin
      queue_count <= 2'd0;
      popped      <= 6'd0;
    end else begin
      queue_count <= queue_count + {1'b0, set_valid} - {1'b0, dequeue};
      if (pop) begin
        popped <= popped + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue) begin
      queue_head <= queue_tail;
    end
    if (set_valid) begin
      if (queue_count - {1'b0, dequeue} == 2'd0) begin
        queue_head <= new_set;
      end else begin
        queue_tail <= new_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (set_valid) begin
      queue_room : assert (queue_count - {1'b0, dequeue} < 2'd2);
    end
  end

endmodule
