// Correlation and power of one channel's preamble sample.
module preamble_terms (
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
  logic signed [10:0] active;
  logic signed [10:0] inactive;
  logic signed [10:0] term_current;
  logic signed [10:0] term_earlier;
  logic signed [10:0] term_inactive;
  logic signed [15:0] square_active;
  logic signed [15:0] square_inactive;

  // RAILS
  assign rail_active   = active_is_i ? sample[15:8] : sample[7:0];
  assign rail_inactive = active_is_i ? sample[7:0] : sample[15:8];
  assign active        = {{3{rail_active[7]}}, rail_active};
  assign inactive      = {{3{rail_inactive[7]}}, rail_inactive};

  // CORRELATION
  // a = 2 d(p) + d(p-2) and b = d(p-1), where pattern bit 1 gives d = -1
  // and a bit before the preamble gives 0.
  assign term_current  = current_bit ? -(active + active) : (active + active);
  assign term_earlier  = !earlier_valid ? 11'sd0 : (earlier_bit ? -active : active);
  assign term_inactive = !previous_valid ? 11'sd0 : (previous_bit ? -inactive : inactive);
  assign correlation   = term_current + term_earlier + term_inactive;

  // POWER
  assign square_active   = rail_active * rail_active;
  assign square_inactive = rail_inactive * rail_inactive;
  assign power           = square_active + square_inactive;

endmodule
