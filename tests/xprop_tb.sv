`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD    = 12.82;
  localparam real FE_PERIOD     = 50.0;
  localparam int  BURST_SAMPLES = 96;     // past word 64, so the burst claims a bank
  localparam int  DRAIN_CYCLES  = 200;
  localparam int  STALL_LIMIT   = 64;     // axi_clk cycles for one handshake

  localparam logic [11:0] ID_ADDRESS         = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS       = 12'h004;
  localparam logic [11:0] COMMAND_ADDRESS    = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h00C;
  localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h010;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h014;
  localparam logic [11:0] UNMAPPED_ADDRESS   = 12'h0F0;

  // CLOCKS
  logic clk     = 1'b0;
  logic axi_clk = 1'b0;
  logic fe_clk  = 1'b0;

  // axi_clk toggles on every clk rising edge, so its rising edges line up
  // with every other one of clk.
  initial begin
    #1.0;
    forever begin
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  initial begin
    #3.713;
    forever begin
      fe_clk = 1'b1;
      #(FE_PERIOD / 2.0);
      fe_clk = 1'b0;
      #(FE_PERIOD / 2.0);
    end
  end

  // DESIGN
  // Inputs are left undriven until reset, so they start at X.
  logic        rst_n;
  logic        axi_rst_n;
  logic        fe_rst_n;
  logic        smp_valid;
  logic        smp_start;
  logic [31:0] smp_data;
  logic        dec_prior_valid;
  logic [31:0] dec_prior_data;
  logic        dec_prior_ready;
  logic        dec_extrinsic_valid;
  logic [31:0] dec_extrinsic_data;
  logic        dec_extrinsic_ready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // The top level ties the scan controls low in functional mode from power-up.
  wexford_dmd dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_rst_n),
    .fe_clk              (fe_clk),
    .fe_rst_n            (fe_rst_n),
    .smp_valid           (smp_valid),
    .smp_start           (smp_start),
    .smp_data            (smp_data),
    .dec_prior_valid     (dec_prior_valid),
    .dec_prior_data      (dec_prior_data),
    .dec_prior_ready     (dec_prior_ready),
    .dec_extrinsic_valid (dec_extrinsic_valid),
    .dec_extrinsic_data  (dec_extrinsic_data),
    .dec_extrinsic_ready (dec_extrinsic_ready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .irq                 (irq),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // CONTROL OUTPUT MONITOR
  localparam int CONTROLS = 10;

  bit    checking = 1'b0;
  int    cycles_checked = 0;
  int    unknown_count [CONTROLS];
  string control_name [CONTROLS];
  logic  control_value [CONTROLS];
  int    rdata_unknown = 0;
  int    rdata_valid = 0;
  int    extrinsic_unknown = 0;
  int    extrinsic_valid = 0;
  int    scan_out_unknown = 0;
  int    stalls = 0;
  int    irq_cycles = 0;
  int    prior_taken = 0;

  initial begin
    control_name[0] = "dec_prior_ready";
    control_name[1] = "dec_extrinsic_valid";
    control_name[2] = "s_axi_awready";
    control_name[3] = "s_axi_wready";
    control_name[4] = "s_axi_bvalid";
    control_name[5] = "s_axi_arready";
    control_name[6] = "s_axi_rvalid";
    control_name[7] = "irq";
    control_name[8] = "s_axi_bresp";
    control_name[9] = "s_axi_rresp";
    for (int i = 0; i < CONTROLS; i++) unknown_count[i] = 0;
  end

  // A response code counts only while its valid is high.
  always @(negedge clk) begin
    if (checking) begin
      cycles_checked = cycles_checked + 1;
      control_value[0] = ^dec_prior_ready;
      control_value[1] = ^dec_extrinsic_valid;
      control_value[2] = ^s_axi_awready;
      control_value[3] = ^s_axi_wready;
      control_value[4] = ^s_axi_bvalid;
      control_value[5] = ^s_axi_arready;
      control_value[6] = ^s_axi_rvalid;
      control_value[7] = ^irq;
      control_value[8] = (s_axi_bvalid === 1'b0) ? 1'b0 : ^s_axi_bresp;
      control_value[9] = (s_axi_rvalid === 1'b0) ? 1'b0 : ^s_axi_rresp;
      for (int i = 0; i < CONTROLS; i++) begin
        if (control_value[i] === 1'bx) begin
          if (unknown_count[i] == 0) $display("XPROP unknown %s at %0.2f ns", control_name[i], $realtime);
          unknown_count[i] = unknown_count[i] + 1;
        end
      end

      if (s_axi_rvalid === 1'b1) begin
        rdata_valid = rdata_valid + 1;
        if ($isunknown(s_axi_rdata)) rdata_unknown = rdata_unknown + 1;
      end
      if (dec_extrinsic_valid === 1'b1) begin
        extrinsic_valid = extrinsic_valid + 1;
        if ($isunknown(dec_extrinsic_data)) extrinsic_unknown = extrinsic_unknown + 1;
      end
      if ($isunknown(scan_out)) scan_out_unknown = scan_out_unknown + 1;
      if (irq === 1'b1) irq_cycles = irq_cycles + 1;
      if (dec_prior_ready === 1'b1 && dec_prior_valid === 1'b1) prior_taken = prior_taken + 1;
    end
  end

  // AXI4-LITE
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;

    @(posedge axi_clk);
    #2.0;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    waited = 0;
    while ((s_axi_awvalid || s_axi_wvalid) && waited < STALL_LIMIT) begin
      @(posedge axi_clk);
      if (s_axi_awready === 1'b1) s_axi_awvalid <= 1'b0;
      if (s_axi_wready === 1'b1) s_axi_wvalid <= 1'b0;
      #2.0;
      waited = waited + 1;
    end
    s_axi_bready = 1'b1;
    while (s_axi_bvalid !== 1'b1 && waited < STALL_LIMIT) begin
      @(posedge axi_clk);
      #2.0;
      waited = waited + 1;
    end
    $display("XPROP write 0x%03h response %b at %0.2f ns", address, s_axi_bresp, $realtime);
    @(posedge axi_clk);
    #2.0;
    s_axi_bready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (waited >= STALL_LIMIT) begin
      $display("XPROP stall in the write to 0x%03h", address);
      stalls = stalls + 1;
    end
  endtask

  task automatic axi_read(input logic [11:0] address);
    int waited;

    @(posedge axi_clk);
    #2.0;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arvalid && waited < STALL_LIMIT) begin
      @(posedge axi_clk);
      if (s_axi_arready === 1'b1) s_axi_arvalid <= 1'b0;
      #2.0;
      waited = waited + 1;
    end
    s_axi_rready = 1'b1;
    while (s_axi_rvalid !== 1'b1 && waited < STALL_LIMIT) begin
      @(posedge axi_clk);
      #2.0;
      waited = waited + 1;
    end
    $display("XPROP read 0x%03h data %h response %b at %0.2f ns", address, s_axi_rdata, s_axi_rresp, $realtime);
    @(posedge axi_clk);
    #2.0;
    s_axi_rready = 1'b0;
    s_axi_arvalid = 1'b0;
    if (waited >= STALL_LIMIT) begin
      $display("XPROP stall in the read of 0x%03h", address);
      stalls = stalls + 1;
    end
  endtask

  // SAMPLES
  task automatic sample_burst(input int samples);
    int unsigned state;

    state = 32'h2545_F491;
    for (int i = 0; i < samples; i++) begin
      @(negedge fe_clk);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      smp_valid = 1'b1;
      smp_start = (i == 0);
      smp_data  = state;
    end
    @(negedge fe_clk);
    smp_valid = 1'b0;
    smp_start = 1'b0;
  endtask

  task automatic domain_reset(input int domain);
    #7.9;
    case (domain)
      0: rst_n = 1'b0;
      1: axi_rst_n = 1'b0;
      default: fe_rst_n = 1'b0;
    endcase
    #(3.0 * FE_PERIOD);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    repeat (10) @(posedge axi_clk);
    axi_read(STATUS_ADDRESS);
    axi_write(COMMAND_ADDRESS, 32'h1);
  endtask

  // SEQUENCE
  initial begin
    #200.0;

    // All resets together, every input low
    rst_n               = 1'b0;
    axi_rst_n           = 1'b0;
    fe_rst_n            = 1'b0;
    smp_valid           = 1'b0;
    smp_start           = 1'b0;
    smp_data            = 32'h0;
    dec_prior_valid     = 1'b0;
    dec_prior_data      = 32'h0;
    dec_extrinsic_ready = 1'b0;
    s_axi_awaddr        = 12'h0;
    s_axi_awvalid       = 1'b0;
    s_axi_wdata         = 32'h0;
    s_axi_wstrb         = 4'h0;
    s_axi_wvalid        = 1'b0;
    s_axi_bready        = 1'b0;
    s_axi_araddr        = 12'h0;
    s_axi_arvalid       = 1'b0;
    s_axi_rready        = 1'b0;
    scan_in             = 8'h00;

    // Releases come apart and off every clock edge.
    #500.0;
    axi_rst_n = 1'b1;
    #37.3;
    rst_n = 1'b1;
    #61.1;
    fe_rst_n = 1'b1;
    checking = 1'b1;

    // The decoder offers a word and takes whatever is sent.
    @(negedge clk);
    dec_prior_valid     = 1'b1;
    dec_prior_data      = 32'h1234_5678;
    dec_extrinsic_ready = 1'b1;

    repeat (8) @(posedge axi_clk);
    axi_write(IRQ_ENABLE_ADDRESS, 32'h7);
    axi_write(CTRL_ADDRESS, 32'h1);
    axi_write(COMMAND_ADDRESS, 32'h1);
    axi_read(ID_ADDRESS);
    axi_read(STATUS_ADDRESS);
    axi_read(UNMAPPED_ADDRESS);
    axi_write(UNMAPPED_ADDRESS, 32'hFFFF_FFFF);

    // A second start flag truncates the burst, which raises irq.
    sample_burst(BURST_SAMPLES);
    sample_burst(4);
    repeat (40) @(posedge clk);
    axi_read(IRQ_STATUS_ADDRESS);
    axi_write(IRQ_STATUS_ADDRESS, 32'h7);
    axi_read(STATUS_ADDRESS);

    // Each reset once more on its own, with the other domains running
    domain_reset(0);
    domain_reset(1);
    domain_reset(2);

    repeat (DRAIN_CYCLES) @(posedge clk);
    checking = 1'b0;
    report();
    $finish;
  end

  task automatic report();
    int total;

    total = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      total = total + unknown_count[i];
      if (unknown_count[i] > 0) $display("XPROP %s unknown in %0d cycles", control_name[i], unknown_count[i]);
    end
    $display("XPROP data s_axi_rdata unknown in %0d of %0d valid cycles", rdata_unknown, rdata_valid);
    $display("XPROP data dec_extrinsic_data unknown in %0d of %0d valid cycles", extrinsic_unknown, extrinsic_valid);
    $display("XPROP data scan_out unknown in %0d cycles", scan_out_unknown);
    $display("XPROP irq high in %0d cycles, %0d prior words taken", irq_cycles, prior_taken);
    if (total == 0 && stalls == 0 && cycles_checked > 0) begin
      $display("XPROP PASS %0d clk cycles checked", cycles_checked);
    end else begin
      $display("XPROP FAIL %0d unknown control samples and %0d stalls in %0d clk cycles", total, stalls, cycles_checked);
    end
  endtask

  // WATCHDOG
  initial begin
    #200000.0;
    $display("XPROP FAIL watchdog");
    $finish;
  end

endmodule
