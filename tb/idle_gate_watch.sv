`timescale 1ns/1ps

module idle_gate_watch (
  input logic gated_clk
);

  int edges_before = 0;
  int edges_after = 0;

  function automatic bit window_known();
    return idle_gates_tb.bench.idle_from_ns > 0.0 && idle_gates_tb.bench.idle_to_ns > idle_gates_tb.bench.idle_from_ns;
  endfunction

  initial idle_gates_tb.watchers = idle_gates_tb.watchers + 1;

  // EDGE WATCH
  // The workload sets its idle window at the end of the pass ahead of it, so an
  // edge that comes before the window is known is counted as one before it.
  always @(posedge gated_clk) begin
    if (!window_known() || $realtime < idle_gates_tb.bench.idle_from_ns) begin
      edges_before = edges_before + 1;
    end else if ($realtime > idle_gates_tb.bench.idle_to_ns) begin
      edges_after = edges_after + 1;
    end else begin
      $error("gated clock rose at %0.1f ns inside the idle window from %0.1f to %0.1f ns",
             $realtime, idle_gates_tb.bench.idle_from_ns, idle_gates_tb.bench.idle_to_ns);
    end
  end

  // END OF RUN
  initial begin
    wait (idle_gates_tb.bench.run_done);
    $display("%m: %0d gated clock edges before the idle window, %0d after", edges_before, edges_after);
    if (window_known() && (edges_before == 0 || edges_after == 0)) begin
      $error("gated clock does not run both before and after the idle window");
    end
  end

endmodule
