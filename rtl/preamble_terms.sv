// Correlation and power of one channel's preamble sample, two cycles later.
module preamble_terms (
  input  logic               clk,
  input  logic [15:0]        sample,         // {I, Q}
  input  logic               active_is_i,
  input  logic               current_bit,    // pattern bit p
  input  logic               previous_bit,   // pattern bit p-1
  input  logic               previous_valid,
  input  logic               earlier_bit,    // pattern bit p-2
  input  logic               earlier_valid,
  output logic signed [10:0] correlation,    // rA a + rB b
  output logic [15:0]        power           // rA^2 + rB^2
);

  logic signed [7:0]  rail_active;
  logic signed [7:0]  rail_inactive;
  logic signed [9:0]  active;
  logic signed [9:0]  double_active;
  logic signed [8:0]  inactive;
  logic signed [9:0]  term_current;
  logic signed [9:0]  term_earlier;
  logic signed [8:0]  term_inactive;
  logic signed [7:0]  rail_i;
  logic signed [7:0]  rail_q;
  logic [14:0]        square_i;
  logic [14:0]        square_q;

  // RAILS
  assign rail_active   = active_is_i ? sample[15:8] : sample[7:0];
  assign rail_inactive = active_is_i ? sample[7:0] : sample[15:8];
  assign active        = {{2{rail_active[7]}}, rail_active};
  assign double_active = {rail_active[7], rail_active, 1'b0};
  assign inactive      = {rail_inactive[7], rail_inactive};

  // CORRELATION TERMS
  // a = 2 d(p) + d(p-2) and b = d(p-1), where pattern bit 1 gives d = -1
  // and a bit before the preamble gives 0.
  assign term_current  = current_bit ? -double_active : double_active;
  assign term_earlier  = !earlier_valid ? 10'sd0 : (earlier_bit ? -active : active);
  assign term_inactive = !previous_valid ? 9'sd0 : (previous_bit ? -inactive : inactive);

  // SQUARES
  // The sum of squares does not depend on which rail is active, so it is
  // taken from the sample halves and skips the rail select. A square of
  // an 8-bit value fits in 15 bits unsigned.
  assign rail_i   = sample[15:8];
  assign rail_q   = sample[7:0];
  assign square_i = 15'(rail_i * rail_i);
  assign square_q = 15'(rail_q * rail_q);

  // PARTIAL REGISTERS
  logic signed [9:0] part_active;            // rA a
  logic signed [8:0] part_inactive;          // rB b
  logic [14:0]       part_square_i;
  logic [14:0]       part_square_q;

  always_ff @(posedge clk) begin
    part_active   <= term_current + term_earlier;
    part_inactive <= term_inactive;
    part_square_i <= square_i;
    part_square_q <= square_q;
  end

  // SUMS
  always_ff @(posedge clk) begin
    correlation <= 11'(part_active) + 11'(part_inactive);
    power       <= 16'(part_square_i) + 16'(part_square_q);
  end

endmodule
