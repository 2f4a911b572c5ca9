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
  input  logic [12:0] bit_energy,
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

  localparam int L           = WINDOW_LENGTH;
  localparam int BLOCK_BITS  = 2048;
  localparam int REMAINDER   = BLOCK_BITS % L;
  localparam int TAIL_BITS   = (REMAINDER == 0) ? L : REMAINDER;
  localparam int TAIL_START  = BLOCK_BITS - TAIL_BITS;   // first bit of the last window
  localparam int FINAL_STEP  = TAIL_START + 3 * L + 2;   // last step of the backward unit
  localparam int ENTRY_WIDTH = 34;                       // za, zb, prior

  localparam logic signed [12:0] FORWARD_LAG = 13'(2 * L);

  // Arithmetic of the specification's max* (its correction table), used in
  // the a-posteriori trees outside the metric loops.
  function automatic logic signed [19:0] max_star(input logic signed [19:0] x, input logic signed [19:0] y);
    logic signed [20:0] difference;
    logic [20:0]        magnitude;
    logic signed [19:0] larger;
    logic [1:0]         correction;
    difference = 21'(x) - 21'(y);
    magnitude  = difference[20] ? 21'(-difference) : 21'(difference);
    larger     = difference[20] ? y : x;
    correction = 2'((magnitude <= 21'd8) ? 1 : 0) + 2'((magnitude <= 21'd3) ? 1 : 0)
               + 2'((magnitude == 21'd0) ? 1 : 0);
    return larger + 20'(correction);
  endfunction

  // Forward metrics are stored relative to state 0, which keeps every
  // a-posteriori sum unchanged up to a common offset.
  function automatic logic [53:0] relative_alpha(input logic [17:0] alpha [4]);
    logic [53:0] packed_value;
    for (int s = 1; s < 4; s++) begin
      packed_value[18*(s-1) +: 18] = alpha[s] - alpha[0];
    end
    return packed_value;
  endfunction

  // INPUT REGISTERS
  logic                   in_valid;
  logic                   in_last;
  logic [ENTRY_WIDTH-1:0] in_entry;
  logic [12:0]            in_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_last  <= 1'b0;
    end else if (pass_start) begin
      in_valid <= 1'b0;
      in_last  <= 1'b0;
    end else begin
      in_valid <= bit_valid;
      in_last  <= bit_valid & bit_last;
    end
  end

  always_ff @(posedge clk) begin
    in_entry  <= {bit_za, bit_zb, bit_prior};
    in_energy <= bit_energy;
  end

  // STEP CONTROL
  // Every buffer and recursion moves one step per arriving bit, and once
  // per cycle after the last bit until the backward unit is done, so pauses
  // in the stream change only when outputs appear.
  logic                draining;
  logic                advance;
  logic [11:0]         step;
  logic [5:0]          position;         // step within the period
  logic                period_odd;
  logic                period_end;
  logic signed [12:0]  reverse_index;    // bit leaving the first buffer
  logic signed [12:0]  forward_index;    // bit leaving the second buffer
  logic signed [12:0]  backward_index;   // bit leaving the third buffer
  logic [2:0]          parity_delay;

  assign advance        = in_valid | draining;
  assign period_end     = position == 6'(L - 1);
  assign forward_index  = $signed({1'b0, step}) - FORWARD_LAG;
  assign backward_index = reverse_index - FORWARD_LAG;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining      <= 1'b0;
      step          <= 12'd0;
      position      <= 6'd0;
      period_odd    <= 1'b0;
      reverse_index <= -13'sd1;
      parity_delay  <= 3'b000;
    end else if (pass_start) begin
      draining      <= 1'b0;
      step          <= 12'd0;
      position      <= 6'd0;
      period_odd    <= 1'b0;
      reverse_index <= -13'sd1;
      parity_delay  <= 3'b000;
    end else if (advance) begin
      step         <= step + 12'd1;
      parity_delay <= {parity_delay[1:0], period_odd};
      if (period_end) begin
        position      <= 6'd0;
        period_odd    <= ~period_odd;
        reverse_index <= reverse_index + 13'(2 * L - 1);
      end else begin
        position      <= position + 6'd1;
        reverse_index <= reverse_index - 13'sd1;
      end
      if (in_last) begin
        draining <= 1'b1;
      end else if (step == 12'(FINAL_STEP)) begin
        draining <= 1'b0;
      end
    end
  end

  // WINDOW BUFFERS
  // Three bidirectional shift registers of one window each. A buffer
  // reverses direction every period, so the window written in one period
  // leaves in reverse order in the next while the new one enters. The
  // first feeds the acquisition recursion, the second the forward
  // recursion and the third the backward recursion.
  logic [ENTRY_WIDTH-1:0] first_stage  [L];
  logic [ENTRY_WIDTH-1:0] second_stage [L];
  logic [ENTRY_WIDTH-1:0] third_stage  [L];
  logic [ENTRY_WIDTH-1:0] first_pop;
  logic [ENTRY_WIDTH-1:0] second_pop;
  logic [ENTRY_WIDTH-1:0] third_pop;

  assign first_pop  = period_odd ? first_stage[L-1] : first_stage[0];
  assign second_pop = period_odd ? second_stage[L-1] : second_stage[0];
  assign third_pop  = period_odd ? third_stage[L-1] : third_stage[0];

  always_ff @(posedge clk) begin
    if (advance) begin
      if (period_odd) begin
        first_stage[0]  <= in_entry;
        second_stage[0] <= first_pop;
        third_stage[0]  <= second_pop;
        for (int q = 1; q < L; q++) begin
          first_stage[q]  <= first_stage[q-1];
          second_stage[q] <= second_stage[q-1];
          third_stage[q]  <= third_stage[q-1];
        end
      end else begin
        first_stage[L-1]  <= in_entry;
        second_stage[L-1] <= first_pop;
        third_stage[L-1]  <= second_pop;
        for (int q = 0; q < L - 1; q++) begin
          first_stage[q]  <= first_stage[q+1];
          second_stage[q] <= second_stage[q+1];
          third_stage[q]  <= third_stage[q+1];
        end
      end
    end
  end

  // SEGMENT ENERGY
  // The energy term is constant over a 64-bit segment. Four entries cover
  // the oldest bit still in the buffers.
  logic [12:0] energy_table [4];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      energy_table[step[7:6]] <= in_energy;
    end
  end

  // BRANCH METRICS
  // Units: 0 forward at arrival, 1 forward two windows behind, 2 acquisition,
  // 3 backward. Three steps from buffer to recursion: unit registers, sums,
  // then clamp and branch differences. The unit registers keep the buffer
  // direction select and the energy index off the adders.
  logic [ENTRY_WIDTH-1:0] unit_source [4];
  logic [12:0]            unit_energy_source [4];
  logic [ENTRY_WIDTH-1:0] unit_entry [4];
  logic [12:0]            unit_energy [4];
  logic signed [15:0]     branch_sum [4][4][2];
  logic [14:0]            gamma [4][4][2];
  logic signed [15:0]     gamma_difference [4][4];

  assign unit_source[0]        = in_entry;
  assign unit_source[1]        = second_pop;
  assign unit_source[2]        = first_pop;
  assign unit_source[3]        = third_pop;
  assign unit_energy_source[0] = in_energy;
  assign unit_energy_source[1] = energy_table[forward_index[7:6]];
  assign unit_energy_source[2] = energy_table[reverse_index[7:6]];
  assign unit_energy_source[3] = energy_table[backward_index[7:6]];

  always_ff @(posedge clk) begin
    if (advance) begin
      unit_entry  <= unit_source;
      unit_energy <= unit_energy_source;
    end
  end

  for (genvar unit = 0; unit < 4; unit++) begin : g_branch
    logic signed [12:0] za;
    logic signed [12:0] zb;
    logic signed [7:0]  prior;
    logic signed [15:0] single;
    logic signed [15:0] triple;
    logic signed [15:0] energy_term;
    logic signed [15:0] sum [4][2];
    logic [14:0]        clamped [4][2];

    assign za          = unit_entry[unit][33:21];
    assign zb          = unit_entry[unit][20:8];
    assign prior       = unit_entry[unit][7:0];
    assign single      = 16'(za);
    assign triple      = 16'(za) + 16'(za <<< 1);
    assign energy_term = $signed({3'b000, unit_energy[unit]});

    // m = a zA + b zB - E[|a| = 3] + d u, with s = 2 b(k-1) + b(k-2)
    always_comb begin
      for (int s = 0; s < 4; s++) begin
        for (int b = 0; b < 2; b++) begin
          if (b == (s % 2)) begin
            if (b == 0) begin
              sum[s][b] = triple + 16'(prior) - energy_term;
            end else begin
              sum[s][b] = -triple - 16'(prior) - energy_term;
            end
          end else begin
            if (b == 0) begin
              sum[s][b] = single + 16'(prior);
            end else begin
              sum[s][b] = -single - 16'(prior);
            end
          end
          if (s >= 2) begin
            sum[s][b] = sum[s][b] - 16'(zb);
          end else begin
            sum[s][b] = sum[s][b] + 16'(zb);
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        branch_sum[unit] <= sum;
      end
    end

    // Clamp and offset
    // Only the lower clamp is needed, because the energy term of a large
    // weight keeps every sum below 16,000.
    always_comb begin
      for (int s = 0; s < 4; s++) begin
        for (int b = 0; b < 2; b++) begin
          if (branch_sum[unit][s][b] < -16'sd16384) begin
            clamped[s][b] = 15'h0000;
          end else begin
            clamped[s][b] = {~branch_sum[unit][s][b][14], branch_sum[unit][s][b][13:0]};
          end
        end
      end
    end

    // Forward units pair the two predecessors of state 2b + c, backward
    // units the two successors of state s.
    always_ff @(posedge clk) begin
      if (advance) begin
        gamma[unit] <= clamped;
        for (int t = 0; t < 4; t++) begin
          if (unit < 2) begin
            gamma_difference[unit][t] <= $signed({1'b0, clamped[2*(t%2)][t/2]})
                                       - $signed({1'b0, clamped[2*(t%2)+1][t/2]});
          end else begin
            gamma_difference[unit][t] <= $signed({1'b0, clamped[t][0]})
                                       - $signed({1'b0, clamped[t][1]});
          end
        end
      end
    end
  end

  // UNIT CONTROL PIPELINES
  // Stage 2 lines up with the branch metrics at the recursions. The load
  // flags are taken one stage early because they select what the metric
  // registers take, not what the updates read.
  logic        arrival_valid [3];
  logic        arrival_tail [3];
  logic        forward_valid [3];
  logic        acquisition_valid [3];
  logic        acquisition_last [3];
  logic        acquisition_first;
  logic        acquisition_keep;    // acquisition_valid[2] and not a window start next
  logic        acquisition_app [3];
  logic        backward_valid [3];
  logic [10:0] acquisition_bit [3];
  logic [10:0] backward_bit [3];
  logic [7:0]  acquisition_prior [3];
  logic [7:0]  backward_prior [3];
  logic        reverse_in_block;
  logic        forward_in_block;
  logic        backward_in_block;

  assign reverse_in_block  = (reverse_index >= 13'sd0) & (reverse_index < 13'sd2048);
  assign forward_in_block  = (forward_index >= 13'sd0) & (forward_index < 13'sd2048);
  assign backward_in_block = (backward_index >= 13'sd0) & (backward_index < 13'(TAIL_START));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 3; n++) begin
        arrival_valid[n]     <= 1'b0;
        arrival_tail[n]      <= 1'b0;
        forward_valid[n]     <= 1'b0;
        acquisition_valid[n] <= 1'b0;
        acquisition_last[n]  <= 1'b0;
        acquisition_app[n]   <= 1'b0;
        backward_valid[n]    <= 1'b0;
      end
      acquisition_first <= 1'b0;
      acquisition_keep  <= 1'b0;
    end else if (pass_start) begin
      for (int n = 0; n < 3; n++) begin
        arrival_valid[n]     <= 1'b0;
        arrival_tail[n]      <= 1'b0;
        forward_valid[n]     <= 1'b0;
        acquisition_valid[n] <= 1'b0;
        acquisition_last[n]  <= 1'b0;
        acquisition_app[n]   <= 1'b0;
        backward_valid[n]    <= 1'b0;
      end
      acquisition_first <= 1'b0;
      acquisition_keep  <= 1'b0;
    end else if (advance) begin
      arrival_valid[0]     <= in_valid;
      arrival_tail[0]      <= in_valid & (step >= 12'(TAIL_START));
      forward_valid[0]     <= forward_in_block;
      acquisition_valid[0] <= reverse_in_block;
      acquisition_last[0]  <= period_end;
      acquisition_app[0]   <= reverse_in_block & (reverse_index >= 13'(TAIL_START));
      backward_valid[0]    <= backward_in_block;
      for (int n = 1; n < 3; n++) begin
        arrival_valid[n]     <= arrival_valid[n-1];
        arrival_tail[n]      <= arrival_tail[n-1];
        forward_valid[n]     <= forward_valid[n-1];
        acquisition_valid[n] <= acquisition_valid[n-1];
        acquisition_last[n]  <= acquisition_last[n-1];
        acquisition_app[n]   <= acquisition_app[n-1];
        backward_valid[n]    <= backward_valid[n-1];
      end
      acquisition_first <= position == 6'd0;
      acquisition_keep  <= acquisition_valid[1] & ~acquisition_first;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      acquisition_bit[0]   <= reverse_index[10:0];
      backward_bit[0]      <= backward_index[10:0];
      acquisition_prior[0] <= first_pop[7:0];
      backward_prior[0]    <= third_pop[7:0];
      for (int n = 1; n < 3; n++) begin
        acquisition_bit[n]   <= acquisition_bit[n-1];
        backward_bit[n]      <= backward_bit[n-1];
        acquisition_prior[n] <= acquisition_prior[n-1];
        backward_prior[n]    <= backward_prior[n-1];
      end
    end
  end

  // INITIAL FORWARD METRICS
  logic [17:0] alpha_initial [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      alpha_initial[s] = (init_state == 2'(s)) ? 18'd16384 : 18'd0;
    end
  end

  // FORWARD AT ARRIVAL
  // Runs over the whole block only to supply the last window's forward
  // metrics, which the tail stack holds until the acquisition unit reaches
  // them in reverse order.
  logic [17:0] alpha_arrival [4];
  logic [17:0] arrival_next [4];

  metric_update #(.BACKWARD(1'b0)) u_arrival_update (
    .metric           (alpha_arrival),
    .gamma            (gamma[0]),
    .gamma_difference (gamma_difference[0]),
    .next_metric      (arrival_next)
  );

  always_ff @(posedge clk) begin
    if (pass_start) begin
      alpha_arrival <= alpha_initial;
    end else if (advance && arrival_valid[2]) begin
      alpha_arrival <= arrival_next;
    end
  end

  // TAIL STACK
  // The stack is a packed array. As an unpacked one, synthesis merged it into
  // a two-word memory whose register names no longer matched the RTL's.
  logic [TAIL_BITS-1:0][53:0] tail_stack;
  logic        tail_push;
  logic        tail_pop;

  assign tail_push = advance & arrival_tail[2];
  assign tail_pop  = advance & acquisition_app[2];

  always_ff @(posedge clk) begin
    if (tail_push) begin
      tail_stack[0] <= relative_alpha(alpha_arrival);
      for (int q = 1; q < TAIL_BITS; q++) begin
        tail_stack[q] <= tail_stack[q-1];
      end
    end else if (tail_pop) begin
      for (int q = 0; q < TAIL_BITS - 1; q++) begin
        tail_stack[q] <= tail_stack[q+1];
      end
    end
  end

  // FORWARD RECURSION
  logic [17:0] alpha_forward [4];
  logic [17:0] forward_next [4];

  metric_update #(.BACKWARD(1'b0)) u_forward_update (
    .metric           (alpha_forward),
    .gamma            (gamma[1]),
    .gamma_difference (gamma_difference[1]),
    .next_metric      (forward_next)
  );

  always_ff @(posedge clk) begin
    if (pass_start) begin
      alpha_forward <= alpha_initial;
    end else if (advance && forward_valid[2]) begin
      alpha_forward <= forward_next;
    end
  end

  // FORWARD METRIC BUFFER
  // Same scheme as the window buffers, three steps later, so that each
  // forward metric meets its bit at the backward unit.
  logic [53:0] alpha_stage [L];
  logic [53:0] alpha_pop;
  logic        alpha_odd;

  assign alpha_odd = parity_delay[2];
  assign alpha_pop = alpha_odd ? alpha_stage[L-1] : alpha_stage[0];

  always_ff @(posedge clk) begin
    if (advance) begin
      if (alpha_odd) begin
        alpha_stage[0] <= relative_alpha(alpha_forward);
        for (int q = 1; q < L; q++) begin
          alpha_stage[q] <= alpha_stage[q-1];
        end
      end else begin
        alpha_stage[L-1] <= relative_alpha(alpha_forward);
        for (int q = 0; q < L - 1; q++) begin
          alpha_stage[q] <= alpha_stage[q+1];
        end
      end
    end
  end

  // ACQUISITION RECURSION
  // Starts from zero metrics at the end of every window it reads. The zero
  // start is written into the metric registers in the step before, so the
  // update never waits on the window-start flag. In the last window's
  // period the leading empty entries keep it at zero until bit 2047, so that
  // window gets the trellis-end start and its own a-posteriori output.
  logic [17:0] beta_acquisition [4];
  logic [17:0] acquisition_next [4];

  metric_update #(.BACKWARD(1'b1)) u_acquisition_update (
    .metric           (beta_acquisition),
    .gamma            (gamma[2]),
    .gamma_difference (gamma_difference[2]),
    .next_metric      (acquisition_next)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int s = 0; s < 4; s++) begin
        beta_acquisition[s] <= acquisition_keep ? acquisition_next[s] : 18'd0;
      end
    end
  end

  // BACKWARD RECURSION
  // At the end of every period the acquisition result goes straight into
  // the backward registers, which start the next window from it.
  logic [17:0] beta_backward [4];
  logic [17:0] backward_next [4];

  metric_update #(.BACKWARD(1'b1)) u_backward_update (
    .metric           (beta_backward),
    .gamma            (gamma[3]),
    .gamma_difference (gamma_difference[3]),
    .next_metric      (backward_next)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      if (acquisition_last[2]) begin
        for (int s = 0; s < 4; s++) begin
          beta_backward[s] <= acquisition_valid[2] ? acquisition_next[s] : 18'd0;
        end
      end else if (backward_valid[2]) begin
        beta_backward <= backward_next;
      end
    end
  end

  // A-POSTERIORI LANES
  // Lane 0 follows the backward unit, lane 1 the acquisition unit in the
  // last window. Each sum is alpha_k(s) + gamma_k(s, s') + beta_(k+1)(s').
  logic               lane_take [2];
  logic [53:0]        lane_alpha [2];
  logic [17:0]        lane_beta [2][4];
  logic [14:0]        lane_gamma [2][4][2];
  logic [10:0]        lane_bit [2];
  logic [7:0]         lane_prior [2];
  logic               sum_valid [2];
  // The branch totals are packed. As an unpacked array synthesis dropped their
  // constant top bits and merged both lanes into one memory word, which
  // renumbered the registers against the RTL's names.
  logic [1:0][3:0][1:0][19:0] branch_total;
  logic [10:0]        sum_bit [2];
  logic [7:0]         sum_prior [2];
  logic               pair_valid [2];
  logic signed [19:0] pair_total [2][2][2];
  logic [10:0]        pair_bit [2];
  logic [7:0]         pair_prior [2];
  logic               bit_total_valid [2];
  logic signed [19:0] bit_total [2][2];
  logic [10:0]        bit_total_index [2];
  logic [7:0]         bit_total_prior [2];
  logic               llr_valid [2];
  logic signed [19:0] llr [2];
  logic [10:0]        llr_bit [2];
  logic [7:0]         llr_prior [2];

  assign lane_take[0]  = advance & backward_valid[2];
  assign lane_alpha[0] = alpha_pop;
  assign lane_beta[0]  = beta_backward;
  assign lane_gamma[0] = gamma[3];
  assign lane_bit[0]   = backward_bit[2];
  assign lane_prior[0] = backward_prior[2];
  assign lane_take[1]  = advance & acquisition_app[2];
  assign lane_alpha[1] = tail_stack[0];
  assign lane_beta[1]  = beta_acquisition;
  assign lane_gamma[1] = gamma[2];
  assign lane_bit[1]   = acquisition_bit[2];
  assign lane_prior[1] = acquisition_prior[2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [3:0][1:0][19:0] total;

    always_comb begin
      for (int s = 0; s < 4; s++) begin
        for (int b = 0; b < 2; b++) begin
          if (s == 0) begin
            total[s][b] = 20'(lane_gamma[lane][s][b]) + 20'(lane_beta[lane][2*b + s/2]);
          end else begin
            total[s][b] = 20'($signed(lane_alpha[lane][18*(s-1) +: 18]))
                        + 20'(lane_gamma[lane][s][b]) + 20'(lane_beta[lane][2*b + s/2]);
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_valid[lane]       <= 1'b0;
        pair_valid[lane]      <= 1'b0;
        bit_total_valid[lane] <= 1'b0;
        llr_valid[lane]       <= 1'b0;
      end else if (pass_start) begin
        sum_valid[lane]       <= 1'b0;
        pair_valid[lane]      <= 1'b0;
        bit_total_valid[lane] <= 1'b0;
        llr_valid[lane]       <= 1'b0;
      end else begin
        sum_valid[lane]       <= lane_take[lane];
        pair_valid[lane]      <= sum_valid[lane];
        bit_total_valid[lane] <= pair_valid[lane];
        llr_valid[lane]       <= bit_total_valid[lane];
      end
    end

    // Sums, first max* level, second max* level, difference
    always_ff @(posedge clk) begin
      if (lane_take[lane]) begin
        branch_total[lane] <= total;
        sum_bit[lane]      <= lane_bit[lane];
        sum_prior[lane]    <= lane_prior[lane];
      end
      for (int b = 0; b < 2; b++) begin
        pair_total[lane][0][b] <= max_star(branch_total[lane][0][b], branch_total[lane][1][b]);
        pair_total[lane][1][b] <= max_star(branch_total[lane][2][b], branch_total[lane][3][b]);
        bit_total[lane][b]     <= max_star(pair_total[lane][0][b], pair_total[lane][1][b]);
      end
      pair_bit[lane]        <= sum_bit[lane];
      pair_prior[lane]      <= sum_prior[lane];
      bit_total_index[lane] <= pair_bit[lane];
      bit_total_prior[lane] <= pair_prior[lane];
      llr[lane]             <= bit_total[lane][0] - bit_total[lane][1];
      llr_bit[lane]         <= bit_total_index[lane];
      llr_prior[lane]       <= bit_total_prior[lane];
    end
  end

  // OUTPUTS
  assign app0_valid = llr_valid[0];
  assign app0_index = llr_bit[0];
  assign app0_llr   = llr[0];
  assign app0_prior = llr_prior[0];
  assign app1_valid = llr_valid[1];
  assign app1_index = llr_bit[1];
  assign app1_llr   = llr[1];
  assign app1_prior = llr_prior[1];

endmodule
