// Synchronizer model whose delay is two or three destination cycles at random.
module sync_2ff #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic   stage1;
  logic   held;
  integer hold_percent;

  // Each instance draws its own hold probability, so the pointer bits of
  // the two channels settle in different cycles.
  initial begin
    hold_percent = 20 + ($urandom % 60);
  end

  // Holding q for one cycle delays the pending change by one cycle. Holds
  // never repeat back to back, so the output never goes back to an older
  // value and never lags by more than one extra cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      q      <= RESET_VALUE;
      held   <= 1'b0;
    end else begin
      stage1 <= d;
      if (!held && (q != stage1) && (($urandom % 100) < hold_percent)) begin
        held <= 1'b1;
      end else begin
        q    <= stage1;
        held <= 1'b0;
      end
    end
  end

endmodule
