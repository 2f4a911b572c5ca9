`timescale 1ns/1ps

module ingest_skew_tb;

  parameter real FE_PERIOD = 50.0;
  parameter real CLK_PERIOD = 12.82;

  localparam int FREE       = 0;
  localparam int FILLING    = 1;
  localparam int COMPLETE   = 2;
  localparam int PROCESSING = 3;

  localparam int WAIT     = 0;
  localparam int PREAMBLE = 1;
  localparam int FILL     = 2;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic fe_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fe_rst_n = 1'b0;
  logic core_rst_n;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(FE_PERIOD * 0.37);
    forever #(FE_PERIOD / 2.0) fe_clk = ~fe_clk;
  end

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  // DEVICE UNDER TEST
  logic        smp_valid = 1'b0;
  logic        smp_start = 1'b0;
  logic [31:0] smp_data = 32'd0;
  logic        ctrl_enable = 1'b0;
  logic [63:0] core_pattern = 64'hE1D2B4873C5A96F0;
  logic [19:0] core_prior_weight = 20'h0C804;
  logic [4:0]  core_llr_scale = 5'd12;
  logic        wr_en;
  logic        wr_bank;
  logic [9:0]  wr_index;
  logic [31:0] wr_data_r;
  logic [31:0] wr_data_l;
  logic        ready_valid;
  logic        ready_bank;
  logic        take = 1'b0;
  logic        release_bank = 1'b0;
  logic        proc_bank = 1'b0;
  logic [3:0]  bank_state;
  logic [1:0]  bank_pattern_tail;
  logic [19:0] bank_prior_weight;
  logic [4:0]  bank_llr_scale;
  logic signed [21:0] bank_sum_c_r;
  logic [19:0] bank_sum_p_r;
  logic [21:0] bank_sum_r_r;
  logic signed [21:0] bank_sum_c_l;
  logic [19:0] bank_sum_p_l;
  logic [21:0] bank_sum_r_l;
  logic        event_dropped;
  logic        event_truncated;

  sample_ingest u_dut (
    .fe_clk            (fe_clk),
    .fe_rst_n          (fe_rst_n),
    .smp_valid         (smp_valid),
    .smp_start         (smp_start),
    .smp_data          (smp_data),
    .clk               (clk),
    .rst_n             (rst_n),
    .core_rst_n        (core_rst_n),
    .scan_mode         (1'b0),
    .ctrl_enable       (ctrl_enable),
    .core_pattern      (core_pattern),
    .core_prior_weight (core_prior_weight),
    .core_llr_scale    (core_llr_scale),
    .wr_en             (wr_en),
    .wr_bank           (wr_bank),
    .wr_index          (wr_index),
    .wr_data_r         (wr_data_r),
    .wr_data_l         (wr_data_l),
    .ready_valid       (ready_valid),
    .ready_bank        (ready_bank),
    .take              (take),
    .release_bank      (release_bank),
    .proc_bank         (proc_bank),
    .bank_state        (bank_state),
    .bank_pattern_tail (bank_pattern_tail),
    .bank_prior_weight (bank_prior_weight),
    .bank_llr_scale    (bank_llr_scale),
    .bank_sum_c_r      (bank_sum_c_r),
    .bank_sum_p_r      (bank_sum_p_r),
    .bank_sum_r_r      (bank_sum_r_r),
    .bank_sum_c_l      (bank_sum_c_l),
    .bank_sum_p_l      (bank_sum_p_l),
    .bank_sum_r_l      (bank_sum_r_l),
    .event_dropped     (event_dropped),
    .event_truncated   (event_truncated)
  );

  integer errors = 0;
  integer seed = 1;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR %0t ns: %s", $realtime, message);
  endtask

  // SAMPLE ENCODING
  // A codeword sample carries its block tag and bit index on RHCP, and LHCP
  // carries a fixed scramble of the same value, so any pairing of samples
  // from two different words is caught.
  function automatic [15:0] partner(input [15:0] value);
    partner = {value[7:0], value[15:8]} ^ 16'h5AA5;
  endfunction

  function automatic [15:0] codeword_value(input integer tag, input integer bit_index);
    codeword_value = {tag[4:0], bit_index[10:0]};
  endfunction

  // WORD-LEVEL REFERENCE
  // The reference frames every sample that the FIFO accepts. Bank takes and
  // releases are made only while the ingest is idle, so the reference and
  // the unit see the same bank states at every claim.
  integer model_state = WAIT;
  integer model_count = 0;
  integer model_fill_bank = 0;
  integer model_bank [2];
  integer model_bank_tag [2];
  integer model_tag = 0;
  integer model_dropped = 0;
  integer model_truncated = 0;
  integer model_completed = 0;
  integer model_older = 0;

  // Block record, kept by tag.
  logic [63:0] record_pattern [64];
  logic [19:0] record_weight [64];
  logic [4:0]  record_scale [64];
  longint      record_c [64][2];
  longint      record_p [64];
  longint      record_r [64][2];

  // Configuration in force when the current block's start flag is popped.
  logic [63:0] start_pattern;
  logic [19:0] start_weight;
  logic [4:0]  start_scale;

  function automatic integer symbol(input logic [63:0] pattern, input integer index);
    if (index < 0) begin
      symbol = 0;
    end else begin
      symbol = pattern[index] ? -1 : 1;
    end
  endfunction

  task automatic model_preamble(input integer tag, input integer p, input [31:0] data);
    integer a;
    integer b;
    integer active;
    integer inactive;
    logic [15:0] channel_word;
    a = 2 * symbol(record_pattern[tag], p) + symbol(record_pattern[tag], p - 2);
    b = symbol(record_pattern[tag], p - 1);
    record_p[tag] = record_p[tag] + 1024 * (a * a + b * b);
    for (int c = 0; c < 2; c++) begin
      channel_word = (c == 0) ? data[31:16] : data[15:0];
      if (p % 2 == 0) begin
        active   = $signed(channel_word[15:8]);
        inactive = $signed(channel_word[7:0]);
      end else begin
        active   = $signed(channel_word[7:0]);
        inactive = $signed(channel_word[15:8]);
      end
      record_c[tag][c] = record_c[tag][c] + active * 32 * a + inactive * 32 * b;
      record_r[tag][c] = record_r[tag][c] + active * active + inactive * inactive;
    end
  endtask

  task automatic model_accept(input logic start, input [31:0] data, input integer tag);
    if (start) begin
      if (model_state != WAIT) begin
        model_truncated = model_truncated + 1;
      end
      if (model_state == FILL) begin
        model_bank[model_fill_bank] = FREE;
      end
      if (ctrl_enable) begin
        model_state = PREAMBLE;
        model_count = 1;
        model_tag = tag;
        record_pattern[tag] = start_pattern;
        record_weight[tag] = start_weight;
        record_scale[tag] = start_scale;
        record_p[tag] = 0;
        record_c[tag][0] = 0;
        record_c[tag][1] = 0;
        record_r[tag][0] = 0;
        record_r[tag][1] = 0;
        model_preamble(tag, 0, data);
      end else begin
        model_state = WAIT;
      end
    end else if (model_state == PREAMBLE) begin
      if (model_count < 64) begin
        model_preamble(model_tag, model_count, data);
        model_count = model_count + 1;
      end else if (model_bank[0] == FREE || model_bank[1] == FREE) begin
        model_fill_bank = (model_bank[0] == FREE) ? 0 : 1;
        model_bank[model_fill_bank] = FILLING;
        model_bank_tag[model_fill_bank] = model_tag;
        model_state = FILL;
        model_count = 1;
      end else begin
        model_dropped = model_dropped + 1;
        model_state = WAIT;
      end
    end else if (model_state == FILL) begin
      if (model_count == 2047) begin
        model_bank[model_fill_bank] = COMPLETE;
        model_completed = model_completed + 1;
        model_older = (model_bank[1 - model_fill_bank] == COMPLETE) ? 1 - model_fill_bank : model_fill_bank;
        model_state = WAIT;
      end
      model_count = model_count + 1;
    end
  endtask

  // A reset abandons the block in progress without counting a truncation.
  task automatic model_abort();
    if (model_state == FILL) begin
      model_bank[model_fill_bank] = FREE;
    end
    model_state = WAIT;
  endtask

  // ACCEPTANCE MONITOR
  // A sample is accepted at an fe_clk edge with smp_valid high while the
  // write side is out of reset. Its start flag is popped a few clk cycles
  // later, and start_* holds the configuration for that moment.
  integer sample_tag = 0;

  always @(posedge fe_clk) begin
    if (smp_valid && u_dut.sample_open && !u_dut.full_r && !u_dut.full_l) begin
      model_accept(smp_start, smp_data, sample_tag);
    end
  end

  // WRITE MONITOR
  logic [31:0] image [2][2][1024];
  logic        written [2][1024];
  integer      completed = 0;
  integer      dropped = 0;
  integer      truncated = 0;
  integer      skew_cycles = 0;
  logic [3:0]  last_state = 4'd0;

  always @(posedge clk) begin
    if (u_dut.empty_r != u_dut.empty_l) begin
      skew_cycles = skew_cycles + 1;
    end

    if (event_dropped) begin
      dropped = dropped + 1;
    end
    if (event_truncated) begin
      truncated = truncated + 1;
    end

    if (wr_en) begin
      if (!(bank_state[2 * wr_bank +: 2] == FILLING ||
            (bank_state[2 * wr_bank +: 2] == COMPLETE && wr_index == 10'd1023))) begin
        fail($sformatf("write to bank %0d in state %0d", wr_bank, bank_state[2 * wr_bank +: 2]));
      end
      if (wr_data_l[15:0] !== partner(wr_data_r[15:0]) || wr_data_l[31:16] !== partner(wr_data_r[31:16])) begin
        fail($sformatf("RHCP %h and LHCP %h at index %0d are not the same samples", wr_data_r, wr_data_l, wr_index));
      end
      image[wr_bank][0][wr_index] = wr_data_r;
      image[wr_bank][1][wr_index] = wr_data_l;
      written[wr_bank][wr_index] = 1'b1;
    end

    for (int b = 0; b < 2; b++) begin
      if (last_state[2 * b +: 2] != FILLING && bank_state[2 * b +: 2] == FILLING) begin
        for (int i = 0; i < 1024; i++) begin
          written[b][i] = 1'b0;
        end
      end
      if (last_state[2 * b +: 2] == FILLING && bank_state[2 * b +: 2] == COMPLETE) begin
        completed = completed + 1;
        check_bank(b);
      end
    end
    last_state = bank_state;
  end

  task automatic check_bank(input integer bank);
    integer tag;
    integer bad;
    logic [15:0] expected;
    tag = model_bank_tag[bank];
    bad = 0;
    for (int i = 0; i < 1024; i++) begin
      for (int half = 0; half < 2; half++) begin
        expected = codeword_value(tag, 2 * i + half);
        if (!written[bank][i] || image[bank][0][i][16 * half +: 16] !== expected) begin
          bad = bad + 1;
        end
      end
    end
    if (bad != 0) begin
      fail($sformatf("bank %0d completed with %0d samples not from block %0d in order", bank, bad, tag));
    end
  endtask

  // BLOCK COPY CHECK
  task automatic check_copy(input integer bank);
    integer tag;
    tag = model_bank_tag[bank];
    if (bank_pattern_tail !== {record_pattern[tag][63], record_pattern[tag][62]} ||
        bank_prior_weight !== record_weight[tag] || bank_llr_scale !== record_scale[tag]) begin
      fail($sformatf("bank %0d configuration copy %b %h %0d, block %0d started with %b %h %0d", bank,
                     bank_pattern_tail, bank_prior_weight, bank_llr_scale, tag,
                     {record_pattern[tag][63], record_pattern[tag][62]}, record_weight[tag], record_scale[tag]));
    end
    if (bank_sum_c_r !== record_c[tag][0] || bank_sum_c_l !== record_c[tag][1] ||
        bank_sum_p_r !== record_p[tag] || bank_sum_p_l !== record_p[tag] ||
        bank_sum_r_r !== record_r[tag][0] || bank_sum_r_l !== record_r[tag][1]) begin
      fail($sformatf("bank %0d sums C %0d %0d P %0d R %0d %0d, block %0d expects C %0d %0d P %0d R %0d %0d", bank,
                     bank_sum_c_r, bank_sum_c_l, bank_sum_p_r, bank_sum_r_r, bank_sum_r_l, tag,
                     record_c[tag][0], record_c[tag][1], record_p[tag], record_r[tag][0], record_r[tag][1]));
    end
  endtask

  // SEQUENCER ACTIONS
  task automatic take_bank();
    integer bank;
    @(negedge clk);
    if (!ready_valid) begin
      fail("take with no complete bank");
      return;
    end
    bank = ready_bank;
    if (bank != model_older && model_bank[0] == COMPLETE && model_bank[1] == COMPLETE) begin
      fail($sformatf("bank %0d offered before the older bank %0d", bank, model_older));
    end
    take = 1'b1;
    @(negedge clk);
    take = 1'b0;
    proc_bank = bank[0];
    model_bank[bank] = PROCESSING;
    @(negedge clk);
    check_copy(bank);
  endtask

  task automatic release_processing();
    @(negedge clk);
    release_bank = 1'b1;
    @(negedge clk);
    release_bank = 1'b0;
    model_bank[proc_bank] = FREE;
  endtask

  // SAMPLE DRIVER
  // Idle cycles and start flags with smp_valid low are mixed in at random.
  logic abort_block = 1'b0;

  task automatic send_word(input logic start, input [31:0] data);
    @(negedge fe_clk);
    while (($random(seed) % 4) == 0 && !abort_block) begin
      smp_valid = 1'b0;
      smp_start = ($random(seed) % 3) == 0;
      smp_data = $random(seed);
      @(negedge fe_clk);
    end
    smp_valid = 1'b1;
    smp_start = start;
    smp_data = data;
  endtask

  task automatic send_block(input integer tag, input integer words);
    logic [15:0] value;
    sample_tag = tag;
    abort_block = 1'b0;
    for (int i = 0; i < words && !abort_block; i++) begin
      if (i < 64) begin
        send_word(i == 0, $random(seed));
      end else begin
        value = codeword_value(tag, i - 64);
        send_word(1'b0, {value, partner(value)});
      end
    end
    @(negedge fe_clk);
    smp_valid = 1'b0;
    smp_start = 1'b0;
  endtask

  // The configuration changes while the preamble of this block is arriving,
  // after its start flag has been popped, so the bank must keep the old one.
  task automatic send_block_with_change(input integer tag, input integer words);
    fork
      send_block(tag, words);
      begin
        repeat (12) @(negedge fe_clk);
        core_pattern = {$random(seed), $random(seed)};
        core_prior_weight = $random(seed);
        core_llr_scale = $random(seed);
      end
    join
    start_pattern = core_pattern;
    start_weight = core_prior_weight;
    start_scale = core_llr_scale;
  endtask

  task automatic drain();
    repeat (40) @(negedge clk);
  endtask

  task automatic check_state(input string step);
    drain();
    check_now(step);
  endtask

  task automatic check_now(input string step);
    for (int b = 0; b < 2; b++) begin
      if (bank_state[2 * b +: 2] != model_bank[b]) begin
        fail($sformatf("%s: bank %0d state %0d, expected %0d", step, b, bank_state[2 * b +: 2], model_bank[b]));
      end
    end
    if (dropped != model_dropped || truncated != model_truncated || completed != model_completed) begin
      fail($sformatf("%s: dropped %0d truncated %0d completed %0d, expected %0d %0d %0d", step,
                     dropped, truncated, completed, model_dropped, model_truncated, model_completed));
    end
    $display("%-28s banks %0d %0d  dropped %0d  truncated %0d  completed %0d", step,
             bank_state[1:0], bank_state[3:2], dropped, truncated, completed);
  endtask

  // READY LATENCY
  // Cycles of clk from the fe_clk edge that takes a block's last sample to
  // ready_valid, for a block that completes into an otherwise empty queue.
  realtime last_edge;
  realtime ready_time;

  task automatic measure_ready(input integer tag);
    send_block(tag, 2111);
    @(negedge fe_clk);
    while (($random(seed) % 4) == 0) begin
      @(negedge fe_clk);
    end
    smp_valid = 1'b1;
    smp_data = {codeword_value(tag, 2047), partner(codeword_value(tag, 2047))};
    @(posedge fe_clk);
    last_edge = $realtime;
    @(negedge fe_clk);
    smp_valid = 1'b0;
    @(posedge ready_valid);
    ready_time = $realtime;
    $display("ready_valid %0.1f ns (%0.2f clk periods) after the last sample's fe_clk edge",
             ready_time - last_edge, (ready_time - last_edge) / CLK_PERIOD);
  endtask

  // RESET HELPERS
  task automatic front_end_reset();
    @(negedge fe_clk);
    fe_rst_n = 1'b0;
    abort_block = 1'b1;
    model_abort();
    smp_valid = 1'b0;
    repeat (3) @(negedge fe_clk);
    fe_rst_n = 1'b1;
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    abort_block = 1'b1;
    model_abort();
    model_bank[0] = FREE;
    model_bank[1] = FREE;
    proc_bank = 1'b0;
    repeat (3) @(negedge fe_clk);
    rst_n = 1'b1;
  endtask

  // The first start flag is taken at the first fe_clk edge at which the
  // write side is out of reset.
  task automatic send_block_after_reset(input integer tag, input integer words);
    logic [15:0] value;
    sample_tag = tag;
    if (!u_dut.sample_open) begin
      @(posedge u_dut.sample_open);
    end
    #1;
    smp_valid = 1'b1;
    smp_start = 1'b1;
    smp_data = $random(seed);
    @(posedge fe_clk);
    for (int i = 1; i < words; i++) begin
      if (i < 64) begin
        send_word(1'b0, $random(seed));
      end else begin
        value = codeword_value(tag, i - 64);
        send_word(1'b0, {value, partner(value)});
      end
    end
    @(negedge fe_clk);
    smp_valid = 1'b0;
  endtask

  // TEST SEQUENCE
  integer tag = 0;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    model_bank[0] = FREE;
    model_bank[1] = FREE;
    start_pattern = core_pattern;
    start_weight = core_prior_weight;
    start_scale = core_llr_scale;
    ctrl_enable = 1'b1;

    repeat (4) @(negedge fe_clk);
    rst_n = 1'b1;
    fe_rst_n = 1'b1;
    repeat (4) @(negedge fe_clk);

    // Two blocks fill both banks, with the configuration changed mid-preamble.
    tag = tag + 1;
    send_block_with_change(tag, 2112);
    tag = tag + 1;
    send_block_with_change(tag, 2112);
    check_state("two blocks");
    take_bank();

    // No free bank: drops, and a short block that claims nothing.
    tag = tag + 1;
    send_block(tag, 2112);
    tag = tag + 1;
    send_block(tag, 40);
    tag = tag + 1;
    send_block(tag, 2112);
    check_state("drops");

    release_processing();
    take_bank();
    check_state("second take");

    // Repeated truncations, each before or after the claim.
    tag = tag + 1;
    send_block(tag, 100);
    tag = tag + 1;
    send_block(tag, 64);
    tag = tag + 1;
    send_block(tag, 65);
    tag = tag + 1;
    send_block(tag, 1500);
    tag = tag + 1;
    send_block(tag, 2111);
    tag = tag + 1;
    send_block(tag, 66);
    tag = tag + 1;
    send_block(tag, 2112);
    check_state("truncations then a block");

    // A complete block followed by words that are discarded, then a start.
    release_processing();
    tag = tag + 1;
    send_block(tag, 2112 + 37);
    check_state("trailing words");
    take_bank();
    release_processing();
    take_bank();

    // Disabled: a whole block is discarded, and a start flag still ends the
    // block in progress.
    release_processing();
    ctrl_enable = 1'b0;
    tag = tag + 1;
    send_block(tag, 2112);
    check_state("disabled block");
    ctrl_enable = 1'b1;
    tag = tag + 1;
    fork
      send_block(tag, 900);
      begin
        repeat (400) @(negedge fe_clk);
        ctrl_enable = 1'b0;
      end
    join
    tag = tag + 1;
    send_block(tag, 300);
    check_state("start while disabled");
    ctrl_enable = 1'b1;

    // Front-end reset while a bank fills and the other is complete.
    tag = tag + 1;
    send_block(tag, 2112);
    tag = tag + 1;
    fork
      send_block(tag, 2112);
      begin
        repeat (1200) @(negedge fe_clk);
        front_end_reset();
      end
    join
    tag = tag + 1;
    fork
      send_block_after_reset(tag, 2112);
      check_now("front-end reset");
    join
    check_state("block after fe reset");
    take_bank();
    release_processing();
    take_bank();
    release_processing();

    // Core reset in mid-block, then a block at the first accepted sample.
    tag = tag + 1;
    send_block(tag, 2112);
    tag = tag + 1;
    fork
      send_block(tag, 2112);
      begin
        repeat (700) @(negedge fe_clk);
        core_reset();
      end
    join
    tag = tag + 1;
    fork
      send_block_after_reset(tag, 2112);
      begin
        if (!core_rst_n) begin
          @(posedge core_rst_n);
        end
        check_now("core reset");
      end
    join
    check_state("block after core reset");
    take_bank();

    // Ready latency with an empty queue.
    release_processing();
    tag = tag + 1;
    measure_ready(tag);
    check_state("latency block");

    if (skew_cycles == 0 && !$test$plusargs("nominal")) begin
      fail("the two FIFOs never differed in emptiness, so the skew was not exercised");
    end
    $display("cycles with one FIFO empty and the other not: %0d", skew_cycles);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #4ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
