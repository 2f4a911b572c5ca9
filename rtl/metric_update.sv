// Four-state max* metric update with normalization, for either recursion direction.
module metric_update (
  input  logic [17:0]        first_metric [4],      // source metric of the first branch into each state
  input  logic [17:0]        second_metric [4],
  input  logic [14:0]        first_gamma [4],
  input  logic [14:0]        second_gamma [4],
  input  logic signed [15:0] gamma_difference [4],  // first_gamma minus second_gamma
  output logic [17:0]        next_metric [4]
);

  // ADD, COMPARE, CORRECT
  // The comparison takes the metric difference and the precomputed branch
  // difference in one three-input add, so it runs beside the two sums
  // instead of after them. Spread and branch range keep it within 19 bits.
  logic [17:0]        first_sum [4];
  logic [17:0]        second_sum [4];
  logic signed [18:0] difference [4];
  logic [18:0]        folded [4];
  logic               second_larger [4];
  logic               near [4];
  logic [1:0]         correction [4];
  logic [17:0]        largest [4];
  logic [17:0]        updated [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      first_sum[s]     = first_metric[s] + 18'(first_gamma[s]);
      second_sum[s]    = second_metric[s] + 18'(second_gamma[s]);
      difference[s]    = $signed({1'b0, first_metric[s]}) - $signed({1'b0, second_metric[s]})
                       + 19'(gamma_difference[s]);
      second_larger[s] = difference[s][18];
      folded[s]        = difference[s] ^ {19{second_larger[s]}};
      near[s]          = folded[s][18:4] == 15'd0;
      largest[s]       = second_larger[s] ? second_sum[s] : first_sum[s];
    end
  end

  // Correction table as three comparisons. A negative difference is folded
  // by inversion, which leaves the magnitude less one.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (!near[s]) begin
        correction[s] = 2'd0;
      end else if (second_larger[s]) begin
        correction[s] = 2'((folded[s][3:0] <= 4'd7) ? 1 : 0) + 2'((folded[s][3:0] <= 4'd2) ? 1 : 0);
      end else begin
        correction[s] = 2'((folded[s][3:0] <= 4'd8) ? 1 : 0) + 2'((folded[s][3:0] <= 4'd3) ? 1 : 0)
                      + 2'((folded[s][3:0] == 4'd0) ? 1 : 0);
      end
      updated[s] = largest[s] + 18'(correction[s]);
    end
  end

  // NORMALIZATION
  logic all_high;

  assign all_high = updated[0][17] & updated[1][17] & updated[2][17] & updated[3][17];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      next_metric[s] = {updated[s][17] & ~all_high, updated[s][16:0]};
    end
  end

endmodule
