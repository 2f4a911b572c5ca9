`timescale 1ns/1ps

module idle_gates_tb;

  wexford_dmd_tb bench ();

  // GATE WATCHERS
  // The watchers are bound to the kit cell and not to clock_gate, because the
  // mutant runs flatten the design and the wrapper is gone there. The RTL holds
  // exactly the four unit gates of this cell.
  localparam int GATES = 4;

  int watchers = 0;

  bind sky130_fd_sc_hd__sdlclkp_4 idle_gate_watch watch (.gated_clk(GCLK));

  // END OF RUN
  // The bench reads its registers after the run, so these checks come before its verdict.
  initial begin
    wait (bench.run_done);
    if (!(bench.idle_from_ns > 0.0 && bench.idle_to_ns > bench.idle_from_ns)) begin
      $error("no idle window in test %s", bench.test_name);
    end
    if (watchers != GATES) begin
      $error("%0d clock gates watched, %0d expected", watchers, GATES);
    end
  end

endmodule
