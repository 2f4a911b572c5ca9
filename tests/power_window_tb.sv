`timescale 1ns/1ps

module power_window_tb;

  wexford_dmd_tb bench ();

  string vcd_file;
  real   from_ns;
  real   to_ns;

  // Without a window the bench runs to its own end. With one, the run stops
  // at the window's end, so the VCD spans exactly the window.
  initial begin
    if ($value$plusargs("vcd=%s", vcd_file) && $value$plusargs("vcd_from_ns=%f", from_ns) &&
        $value$plusargs("vcd_to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile(vcd_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("WINDOW end %0d ns, %0d bench failures", longint'($realtime), bench.failures);
      $finish;
    end
  end

endmodule
