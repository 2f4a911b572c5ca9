`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int MIN_BITS   = 32;   // compared bits that prove a delay

  // PORTS
  logic             clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wexford_dmd dut (
    .clk                 (clock),
    .axi_clk             (clock),
    .fe_clk              (clock),
    .rst_n               (1'b1),
    .axi_rst_n           (1'b1),
    .fe_rst_n            (1'b1),
    .smp_valid           (1'b0),
    .smp_start           (1'b0),
    .smp_data            (32'h0),
    .dec_prior_valid     (1'b0),
    .dec_prior_data      (32'h0),
    .dec_prior_ready     (),
    .dec_extrinsic_valid (),
    .dec_extrinsic_data  (),
    .dec_extrinsic_ready (1'b0),
    .s_axi_awaddr        (12'h0),
    .s_axi_awvalid       (1'b0),
    .s_axi_awready       (),
    .s_axi_wdata         (32'h0),
    .s_axi_wstrb         (4'h0),
    .s_axi_wvalid        (1'b0),
    .s_axi_wready        (),
    .s_axi_bresp         (),
    .s_axi_bvalid        (),
    .s_axi_bready        (1'b0),
    .s_axi_araddr        (12'h0),
    .s_axi_arvalid       (1'b0),
    .s_axi_arready       (),
    .s_axi_rdata         (),
    .s_axi_rresp         (),
    .s_axi_rvalid        (),
    .s_axi_rready        (1'b0),
    .irq                 (),
    .scan_en             (1'b1),
    .scan_mode           (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // PATTERNS AND RESPONSES
  int   length [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];
  logic response [CHAINS][MAX_CYCLES];

  // Smallest delay at which the response repeats the pattern over at least
  // MIN_BITS cycles, or -1.
  function automatic int observed_delay(int chain, int cycles);
    for (int delay = 0; delay <= cycles - MIN_BITS; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < cycles && match; cycle++) begin
        match = response[chain][cycle] == pattern[chain][cycle - delay];
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int cycles;
    int failures;

    // CHAIN LENGTHS
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FLUSH FAIL no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] + MIN_BITS > cycles) begin
        cycles = length[chain] + MIN_BITS;
      end
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FLUSH FAIL %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // One 15-bit LFSR a chain, seeded apart. Any 15 successive bits give its
    // state, so 15 or more compared bits fix the delay. Fewer can fall in the
    // 14 zeros that open chain 0's pattern, and the zeros a chain holds from
    // power-on then let a delay one or two short match.
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [14:0] lfsr;
      lfsr = 15'h1 + 15'(chain * 4099);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = lfsr[14];
        lfsr = {lfsr[13:0], lfsr[14] ^ lfsr[13]};
      end
    end

    // SHIFT
    // Each response is read 10 ns into the low phase, after the edges so far
    // and before the next input bit, and every clock port takes the same
    // 100 ns clock.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      #40 clock = 1'b1;
      #50 clock = 1'b0;
    end

    // RESULT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      delay = observed_delay(chain, cycles);
      if (delay == length[chain]) begin
        $display("SCAN chain %0d: length %0d, delay %0d over %0d bits, PASS",
                 chain, length[chain], delay, cycles - delay);
      end else if (delay < 0) begin
        $display("SCAN chain %0d: length %0d, pattern never seen at scan_out, FAIL", chain, length[chain]);
        failures++;
      end else begin
        $display("SCAN chain %0d: length %0d, delay %0d, FAIL", chain, length[chain], delay);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN FLUSH PASS %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FLUSH FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
