// Four-state max* metric update for either recursion direction.
module metric_update #(
  parameter bit BACKWARD = 1'b0
) (
  input  logic [17:0]        metric [4],            // registered value, normalized here
  input  logic [14:0]        gamma [4][2],          // gamma[s][b], s the state before the bit
  input  logic signed [15:0] gamma_difference [4],  // first minus second branch of each updated state
  output logic [17:0]        next_metric [4]        // before normalization
);

  // NORMALIZATION
  // The registers keep the updated metrics as they are, and the clear of
  // bit 17 is applied here on the way back in. The decision then comes from
  // registers, and it reaches only the top bit of each sum.
  logic        all_high;
  logic [17:0] normalized [4];

  assign all_high = metric[0][17] & metric[1][17] & metric[2][17] & metric[3][17];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      normalized[s] = {metric[s][17] & ~all_high, metric[s][16:0]};
    end
  end

  // BRANCH PAIRS
  // Forward: the two predecessors of state 2b + c. Backward: the two
  // successors of state s.
  logic [17:0] first_metric [4];
  logic [17:0] second_metric [4];
  logic [14:0] first_gamma [4];
  logic [14:0] second_gamma [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      if (BACKWARD) begin
        first_metric[t]  = normalized[t/2];
        second_metric[t] = normalized[2 + t/2];
        first_gamma[t]   = gamma[t][0];
        second_gamma[t]  = gamma[t][1];
      end else begin
        first_metric[t]  = normalized[2*(t%2)];
        second_metric[t] = normalized[2*(t%2)+1];
        first_gamma[t]   = gamma[2*(t%2)][t/2];
        second_gamma[t]  = gamma[2*(t%2)+1][t/2];
      end
    end
  end

  // SUMS AND DIFFERENCE
  // The comparison takes the metric difference and the registered branch
  // difference in one three-input add, beside the two sums. Spread and
  // branch range keep it within 19 bits.
  logic [17:0]        first_sum [4];
  logic [17:0]        second_sum [4];
  logic [15:0]        first_step [4];       // first_sum[17:2] + 1
  logic [15:0]        second_step [4];
  logic signed [18:0] difference [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      first_sum[t]   = first_metric[t] + 18'(first_gamma[t]);
      second_sum[t]  = second_metric[t] + 18'(second_gamma[t]);
      first_step[t]  = first_sum[t][17:2] + 16'd1;
      second_step[t] = second_sum[t][17:2] + 16'd1;
      difference[t]  = $signed({1'b0, first_metric[t]}) - $signed({1'b0, second_metric[t]})
                     + 19'(gamma_difference[t]);
    end
  end

  // CORRECTION
  // Taken from the signed difference by range: 0 to 15 when the upper bits
  // are all clear, -16 to -1 when they are all set.
  logic       second_larger [4];
  logic       upper_clear [4];
  logic       upper_set [4];
  logic [3:0] low [4];
  logic [1:0] correction [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      second_larger[t] = difference[t][18];
      upper_clear[t]   = difference[t][18:4] == 15'h0000;
      upper_set[t]     = difference[t][18:4] == 15'h7fff;
      low[t]           = difference[t][3:0];
      correction[t]    = 2'd0;
      if (upper_clear[t]) begin
        if (low[t] == 4'd0) begin
          correction[t] = 2'd3;
        end else if (low[t] <= 4'd3) begin
          correction[t] = 2'd2;
        end else if (low[t] <= 4'd8) begin
          correction[t] = 2'd1;
        end
      end else if (upper_set[t]) begin
        if (low[t] >= 4'd13) begin
          correction[t] = 2'd2;
        end else if (low[t] >= 4'd8) begin
          correction[t] = 2'd1;
        end
      end
    end
  end

  // SELECT AND CORRECT
  // The correction enters at the two low bits, and their carry picks the
  // upper bits from the incremented copies. No carry runs the full width
  // after the comparison.
  logic [2:0]  low_total [4];
  logic [15:0] upper_kept [4];
  logic [15:0] upper_stepped [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      if (second_larger[t]) begin
        low_total[t]     = {1'b0, second_sum[t][1:0]} + {1'b0, correction[t]};
        upper_kept[t]    = second_sum[t][17:2];
        upper_stepped[t] = second_step[t];
      end else begin
        low_total[t]     = {1'b0, first_sum[t][1:0]} + {1'b0, correction[t]};
        upper_kept[t]    = first_sum[t][17:2];
        upper_stepped[t] = first_step[t];
      end
      if (low_total[t][2]) begin
        next_metric[t] = {upper_stepped[t], low_total[t][1:0]};
      end else begin
        next_metric[t] = {upper_kept[t], low_total[t][1:0]};
      end
    end
  end

endmodule
