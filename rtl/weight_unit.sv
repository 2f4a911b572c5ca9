// Gain, residual, weight and energy of both channels, one iterative divider a channel.
module weight_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        sums_valid,        // both channels' sums
  input  logic signed [21:0] sum_c_r,
  input  logic signed [21:0] sum_c_l,
  input  logic [19:0] sum_p,             // shared by both channels
  input  logic [21:0] sum_r_r,
  input  logic [21:0] sum_r_l,
  output logic        set_valid,
  output logic [11:0] set_weight_r,
  output logic [11:0] set_weight_l,
  output logic [12:0] set_energy
);

  // SEQUENCE
  // Steps 0 to 5 produce two quotient bits each and step 6 closes the
  // division. The gain division runs first. The weight division follows
  // after one cycle in which three times its divisor is formed.
  logic       busy;
  logic       weight_op;                 // 0: gain division, 1: weight division
  logic       prepare;
  logic [2:0] step;
  logic       first_step;
  logic       iterate;
  logic       last_step;
  logic       done;

  assign first_step = busy & ~prepare & (step == 3'd0);
  assign iterate    = busy & ~prepare & (step != 3'd6);
  assign last_step  = busy & (step == 3'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      weight_op <= 1'b0;
      prepare   <= 1'b0;
      step      <= 3'd0;
      done      <= 1'b0;
    end else if (flush) begin
      busy      <= 1'b0;
      weight_op <= 1'b0;
      prepare   <= 1'b0;
      step      <= 3'd0;
      done      <= 1'b0;
    end else begin
      done    <= last_step & weight_op;
      prepare <= last_step & ~weight_op;
      if (sums_valid) begin
        busy      <= 1'b1;
        weight_op <= 1'b0;
        step      <= 3'd0;
      end else if (last_step) begin
        busy      <= ~weight_op;
        weight_op <= 1'b1;
        step      <= 3'd0;
      end else if (iterate) begin
        step <= step + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sums_valid) begin
      sums_idle : assert (!busy);
    end
  end

  // CHANNELS
  logic [11:0] weight [2];
  logic [11:0] energy [2];

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic signed [21:0] correlation;
    logic [21:0]        power;

    assign correlation = (c == 0) ? sum_c_r : sum_c_l;
    assign power       = (c == 0) ? sum_r_r : sum_r_l;

    // Divisor and remainder are kept at twice their value, so the first
    // digit, floor(2 num / D), needs no shift of its own.
    logic [22:0] remainder;
    logic [22:0] divisor;                // 2P, then R - g C / 2^11, then 2 res
    logic [24:0] divisor_three;
    logic [20:0] operand;                // C, then g
    logic [21:0] residual;               // R
    logic [11:0] quotient;
    logic [32:0] accumulator;            // operand times the quotient digits so far
    logic        zero;
    logic        saturate;
    logic        saturating;
    logic [1:0]  digit_last;             // all ones when saturated

    // DIGIT
    logic [24:0] partial;
    logic [25:0] difference_one;
    logic [25:0] difference_two;
    logic [25:0] difference_three;
    logic [1:0]  digit;
    logic [22:0] remainder_next;

    assign partial          = {remainder, 2'b00};
    assign saturating       = first_step ? (remainder >= divisor) : saturate;
    assign difference_one   = 26'(partial) - 26'(divisor);
    assign difference_two   = 26'(partial) - {2'd0, divisor, 1'b0};
    assign difference_three = 26'(partial) - 26'(divisor_three);

    always_comb begin
      if (!difference_three[25]) begin
        digit          = 2'd3;
        remainder_next = difference_three[22:0];
      end else if (!difference_two[25]) begin
        digit          = 2'd2;
        remainder_next = difference_two[22:0];
      end else if (!difference_one[25]) begin
        digit          = 2'd1;
        remainder_next = difference_one[22:0];
      end else begin
        digit          = 2'd0;
        remainder_next = partial[22:0];
      end
    end

    // PRODUCT OF OPERAND AND QUOTIENT
    // Each digit is added a cycle after it is formed, and the last one in the
    // closing step. A saturated quotient counts as all ones, so the product
    // is that of the limited quotient.
    logic [32:0] digit_low;
    logic [32:0] digit_high;
    logic [32:0] product;

    assign digit_low     = digit_last[0] ? 33'(operand) : 33'd0;
    assign digit_high    = digit_last[1] ? {11'd0, operand, 1'b0} : 33'd0;
    assign product       = {accumulator[30:0], 2'b00} + digit_low + digit_high;

    // CLOSING STEP
    // R - floor(g C / 2^11) is taken as (R 2^11 + 2^11 - 1 - g C) >> 11, so
    // one carry chain serves the product and the subtraction. The floor at
    // 128 waits for the next cycle. When g is 0 the weight is forced to 0,
    // so the divisor is left as it comes.
    logic [11:0]        limited;
    logic               limited_zero;
    logic signed [33:0] difference_full;
    logic signed [22:0] difference;
    logic [21:0]        residual_floor;

    assign limited         = zero ? 12'd0 : (saturate ? 12'd4095 : quotient);
    assign limited_zero    = zero | (~saturate & (quotient == 12'd0));
    assign difference_full = 34'({1'b0, residual, 11'h7ff}) - 34'({accumulator, 2'b00})
                           - 34'(digit_low) - 34'(digit_high);
    assign difference      = difference_full[33:11];
    assign residual_floor  = ($signed(divisor) < 23'sd128) ? 22'd128 : divisor[21:0];

    // Only the signs and the bits below the divisor's width are used.
    logic [16:0] unused_difference;

    assign unused_difference = {difference_one[24:23], difference_two[24:23], difference_three[24:23],
                                difference_full[10:0]};

    // DIVIDER REGISTERS
    always_ff @(posedge clk) begin
      if (sums_valid) begin
        remainder     <= {2'b00, correlation[20:0]};
        divisor       <= {2'b00, sum_p, 1'b0};
        divisor_three <= {3'd0, sum_p, 2'b00} + {4'd0, sum_p, 1'b0};
        operand       <= correlation[20:0];
        residual      <= power;
        quotient      <= 12'd0;
        accumulator   <= 33'd0;
        zero          <= correlation[21] | (correlation == 22'sd0) | (sum_p == 20'd0);
      end else if (last_step & ~weight_op) begin
        remainder   <= {11'd0, limited};
        divisor     <= difference;
        operand     <= {9'd0, limited};
        quotient    <= 12'd0;
        accumulator <= 33'd0;
        zero        <= limited_zero;
      end else if (prepare) begin
        divisor       <= {residual_floor, 1'b0};
        divisor_three <= {2'b00, residual_floor, 1'b0} + {1'b0, residual_floor, 2'b00};
      end else if (iterate) begin
        remainder  <= remainder_next;
        quotient   <= {quotient[9:0], digit};
        digit_last <= saturating ? 2'd3 : digit;
        if (!first_step) begin
          accumulator <= product;
        end
      end
      if (first_step) begin
        saturate <= saturating;
      end
    end

    // RESULTS
    always_ff @(posedge clk) begin
      if (last_step & weight_op) begin
        weight[c] <= limited;
        energy[c] <= product[23:12];
      end
    end
  end

  // WEIGHT SET
  assign set_valid    = done;
  assign set_weight_r = weight[0];
  assign set_weight_l = weight[1];
  assign set_energy   = 13'(energy[0]) + 13'(energy[1]);

endmodule
