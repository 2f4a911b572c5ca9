// Soft references, products and segment sums of one channel, four bits a group.
module estimator_lane #(
  parameter bit WITH_POWER = 1'b1      // reference power is the same for both channels
) (
  input  logic        clk,               // lane clock
  input  logic        pass_start,
  input  logic [1:0]  pattern_tail,      // pattern bits {63, 62}
  input  logic        hold,              // first sample word and prior word of a pair
  input  logic        group_valid,
  input  logic        group_fast,        // both sample words and the prior word arrive now
  input  logic [31:0] sample0_data,
  input  logic [31:0] sample1_data,
  input  logic [31:0] prior_data,
  input  logic        accumulate,        // a group reaches the accumulators
  input  logic        segment_first,     // that group starts a segment
  output logic signed [21:0] sum_c,
  output logic [19:0] sum_p,
  output logic [21:0] sum_r
);

  // SQUARE
  // The magnitude is taken as the one's complement, x^2 = y^2 + s (2y + 1),
  // and y^2 is summed from its triangle of partial products, so a square
  // costs about half a general product.
  function automatic logic [15:0] square(input logic signed [7:0] value);
    logic [6:0]  magnitude;
    logic [15:0] total;

    magnitude = value[6:0] ^ {7{value[7]}};
    total     = value[7] ? {8'd0, magnitude, 1'b1} : 16'd0;
    for (int i = 0; i < 7; i++) begin
      total = total + (magnitude[i] ? (16'({magnitude >> (i + 1), 2'b01}) << (2 * i)) : 16'd0);
    end
    return total;
  endfunction

  // PAIR HOLD
  logic [31:0] prior_hold;
  logic [31:0] sample_hold;

  always_ff @(posedge clk) begin
    if (hold) begin
      prior_hold  <= prior_data;
      sample_hold <= sample0_data;
    end
  end

  logic [31:0] prior_word;
  logic [31:0] low_word;
  logic [31:0] high_word;

  assign prior_word = group_fast ? prior_data : prior_hold;
  assign low_word   = group_fast ? sample0_data : sample_hold;
  assign high_word  = group_fast ? sample1_data : sample0_data;

  // RAILS AND SOFT SYMBOLS
  // Soft symbols are even, so t / 2 is kept and the sums are scaled back
  // after the products, which saves a partial-product row in each.
  logic signed [7:0] active [4];
  logic signed [7:0] inactive [4];
  logic signed [5:0] symbol [4];         // t / 2
  logic signed [5:0] symbol_last;        // of the previous bit
  logic signed [5:0] symbol_second;      // of the bit before that

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [31:0] word;
      logic signed [7:0] llr;

      word = (b < 2) ? low_word : high_word;
      if (b % 2 == 0) begin
        active[b]   = word[15:8];
        inactive[b] = word[7:0];
      end else begin
        active[b]   = word[23:16];
        inactive[b] = word[31:24];
      end

      llr = prior_word[8*b +: 8];
      if (llr >= 8'sd16) begin
        symbol[b] = 6'sd16;
      end else if (llr <= -8'sd16) begin
        symbol[b] = -6'sd16;
      end else begin
        symbol[b] = llr[5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      symbol_last   <= pattern_tail[1] ? -6'sd16 : 6'sd16;
      symbol_second <= pattern_tail[0] ? -6'sd16 : 6'sd16;
    end else if (group_valid) begin
      symbol_last   <= symbol[3];
      symbol_second <= symbol[2];
    end
  end

  // SOFT REFERENCES, HALVED
  logic signed [6:0] ahat [4];
  logic signed [5:0] bhat [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic signed [5:0] before_one;
      logic signed [5:0] before_two;

      before_one = (b == 0) ? symbol_last : symbol[(b + 3) % 4];
      before_two = (b < 2) ? ((b == 0) ? symbol_second : symbol_last) : symbol[(b + 2) % 4];
      ahat[b] = {symbol[b], 1'b0} + 7'(before_two);
      bhat[b] = before_one;
    end
  end

  // STAGE 0 REGISTERS
  logic signed [7:0] active_q [4];
  logic signed [7:0] inactive_q [4];
  logic signed [6:0] ahat_q [4];
  logic signed [5:0] bhat_q [4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      active_q[b]   <= active[b];
      inactive_q[b] <= inactive[b];
      ahat_q[b]     <= ahat[b];
      bhat_q[b]     <= bhat[b];
    end
  end

  // PRODUCTS
  logic signed [13:0] product_a [4];     // rA ahat / 2, at most 6,144
  logic signed [12:0] product_b [4];     // rB bhat / 2, at most 2,048
  logic [15:0]        energy [4];        // rA^2 + rB^2

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      product_a[b] <= 14'(active_q[b] * ahat_q[b]);
      product_b[b] <= 13'(inactive_q[b] * bhat_q[b]);
      energy[b]    <= square(active_q[b]) + square(inactive_q[b]);
    end
  end

  // ACCUMULATORS
  // The products are of halved references, so each enters the correlation
  // doubled.
  always_ff @(posedge clk) begin
    if (accumulate) begin
      sum_c <= (segment_first ? 22'sd0 : sum_c)
             + (22'(product_a[0]) <<< 1) + (22'(product_a[1]) <<< 1)
             + (22'(product_a[2]) <<< 1) + (22'(product_a[3]) <<< 1)
             + (22'(product_b[0]) <<< 1) + (22'(product_b[1]) <<< 1)
             + (22'(product_b[2]) <<< 1) + (22'(product_b[3]) <<< 1);
      sum_r <= (segment_first ? 22'd0 : sum_r)
             + 22'(energy[0]) + 22'(energy[1]) + 22'(energy[2]) + 22'(energy[3]);
    end
  end

  // REFERENCE POWER
  if (WITH_POWER) begin : g_power
    logic [11:0] power [4];              // a quarter of ahat^2 + bhat^2, at most 2,560

    always_ff @(posedge clk) begin
      for (int b = 0; b < 4; b++) begin
        power[b] <= 12'(square(8'(ahat_q[b])) + square(8'(bhat_q[b])));
      end
    end

    always_ff @(posedge clk) begin
      if (accumulate) begin
        sum_p <= (segment_first ? 20'd0 : sum_p)
               + {6'd0, power[0], 2'b00} + {6'd0, power[1], 2'b00}
               + {6'd0, power[2], 2'b00} + {6'd0, power[3], 2'b00};
      end
    end
  end else begin : g_no_power
    assign sum_p = '0;
  end

endmodule
