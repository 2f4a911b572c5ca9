// SUSTAINED WORKLOAD
// Blocks follow each other through the core with a full-rate decoder. The third block
// waits long for its pass 3 priors, which gives the idle window.
task automatic run_workload();
  int  records [3];
  int  pass_cycles;
  int  block_cycles;
  int  total;

  for (int b = 0; b < 3; b++) need_vectors(b);
  turnaround_min = 4;
  turnaround_max = 4;
  long_turnaround_order = 2;
  long_turnaround_pass = 2;
  long_turnaround_cycles = 1600;

  write_register(IRQ_ENABLE_ADDRESS, {29'h0, IRQ_DONE});
  prepare_vectors(0);
  set_enable(1'b1);

  records[0] = send_block(0);
  wait_started(records[0]);
  prepare_vectors(1);
  records[1] = send_block(1);
  wait_started(records[1]);

  // The third block claims the first bank just after the first block frees it.
  wait_finished(1);
  prepare_vectors(2);
  records[2] = send_block(2);
  wait_finished(3);

  pass_cycles = 0;
  block_cycles = 0;
  for (int i = 0; i < 3; i++) begin
    total = 0;
    for (int p = 0; p < 5; p++) begin
      total = total + record_pass_cycles[records[i]][p];
      if (p > 0 && record_pass_cycles[records[i]][p] > pass_cycles) pass_cycles = record_pass_cycles[records[i]][p];
    end
    if (total > block_cycles) block_cycles = total;
  end

  $display("FIGURE pass_cycles %0d", pass_cycles);
  $display("FIGURE block_cycles %0d", block_cycles);
  $display("FIGURE load_from_ns %0d", longint'(record_pass_from_ns[records[1]][2]));
  $display("FIGURE load_to_ns %0d", longint'(record_pass_to_ns[records[1]][2]));
  $display("FIGURE idle_from_ns %0d", longint'(idle_from_ns));
  $display("FIGURE idle_to_ns %0d", longint'(idle_to_ns));
  if (pass_cycles > 2200 || block_cycles > 11000) begin
    $display("note: pass or block count above the specified 2,200 and 11,000 cycles");
  end
endtask

// EXTRINSIC READY TOGGLING
// The decoder also offers its first prior of a pass as soon as the pass ends.
task automatic run_ready_toggle();
  ready_mode = 1;
  turnaround_min = 0;
  turnaround_max = 40;
  prepare_vectors(7);
  set_enable(1'b1);

  void'(send_block(7));
  wait_finished(1);
endtask

// RANDOM READY AND PAUSING PRIORS
// The priors come slower than the estimator uses them in passes 2 and 3, so the pass
// stalls at segment boundaries. Priors are also offered whenever none are expected, and
// must never be taken then.
task automatic run_ready_random();
  int first;

  ready_mode = 2;
  ready_percent = 55;
  prior_percent[1] = 70;
  pause_word[2] = 200;
  pause_cycles[2] = 1500;
  prior_percent[3] = 20;
  pause_word[4] = 37;
  pause_cycles[4] = 700;
  prior_percent[4] = 90;
  junk_priors = 1'b1;
  turnaround_min = 1;
  turnaround_max = 60;
  need_vectors(1);
  need_vectors(2);
  prepare_vectors(2);
  set_enable(1'b1);

  first = send_block(2);
  wait_started(first);
  prepare_vectors(1);
  void'(send_block(1));
  wait_finished(2);
endtask

// BLOCKS AT THE FULL SAMPLE RATE
// Four blocks back to back with a slow decoder. The third finds both banks taken and is
// dropped, while the second waits in its bank as the third's preamble arrives.
task automatic run_rate20_drop();
  int records [4];
  int sets [4];

  sets[0] = 0;
  sets[1] = 1;
  sets[2] = 2;
  sets[3] = 6;
  turnaround_min = 780;
  turnaround_max = 780;
  write_register(IRQ_ENABLE_ADDRESS, {29'h0, IRQ_DROPPED});
  prepare_vectors(sets[0]);
  set_enable(1'b1);

  for (int i = 0; i < 4; i++) begin
    records[i] = send_block(sets[i]);
    wait_started(records[i]);
    if (i < 3) prepare_vectors(sets[i + 1]);
  end
  wait_finished(3);

  if (record_state[records[2]] != RECORD_DROPPED || model_dropped != 1) begin
    fail("bench sequence: the third block was not the one dropped");
  end
endtask

// CORE RESET IN MID-TRANSFER
// The first block is aborted in pass 1 while the second is being received. The reset
// falls while an extrinsic word waits on the bus and priors are still coming.
task automatic run_reset_core();
  int   records [3];
  int   filler;
  int   asserted;
  logic [31:0] status;

  turnaround_min = 3;
  turnaround_max = 30;
  junk_priors = 1'b1;
  prior_percent[1] = 25;
  write_register(IRQ_ENABLE_ADDRESS, {29'h0, 3'b111});
  prepare_vectors(0);
  set_enable(1'b1);

  records[0] = send_block(0);
  wait_started(records[0]);
  prepare_vectors(1);
  records[1] = send_block(1);

  wait (decoder_record == records[0] && decoder_pass == 1 && extrinsic_count >= 50);
  read_register(PASS_CYCLES_ADDRESS, status);
  if (status[15:0] == 0) fail("PASS_CYCLES still 0 after pass 0");

  wait (decoder_record == records[0] && decoder_pass == 1 && extrinsic_count >= 150);
  hold_extrinsic = 1'b1;
  wait_clk(1);
  wait (dec_extrinsic_valid);
  wait_clk(2);
  if (!dec_extrinsic_valid || !dec_prior_ready || prior_count >= WORDS - 1) begin
    fail($sformatf("bench sequence: the core reset does not meet both decoder buses busy (%0b %0b %0d)", dec_extrinsic_valid, dec_prior_ready, prior_count));
  end
  @(posedge clk);
  #(1.5);
  rst_n = 1'b0;
  hold_extrinsic = 1'b0;
  asserted = cycle;
  irq_must_stay_low = 1'b1;

  // The second block is cut, and a new start flag arrives during the reset.
  cut_source(1);
  filler = new_record(-1, 1000, 3, 0, -1, 1'b1);
  source_queue.push_back(filler);

  wait_clk(12);
  read_register(STATUS_ADDRESS, status);
  if (!status[0]) fail("STATUS.CORE_RESET clear during the core reset");
  expect_write_response(COMMAND_ADDRESS, COMMIT, SLVERR);
  expect_write_response(COMMAND_ADDRESS, CLEAR, SLVERR);
  expect_register(BLOCKS_ADDRESS, 0, 32'hFFFF_FFFF, "BLOCKS during the core reset");
  expect_register(PASS_CYCLES_ADDRESS, 0, 32'hFFFF_FFFF, "PASS_CYCLES during the core reset");
  expect_register(BLOCK_CYCLES_ADDRESS, 0, 32'hFFFF_FFFF, "BLOCK_CYCLES during the core reset");
  while (cycle - asserted < 100) @(negedge clk);

  // The next block starts at the third fe_clk edge after the release, on the committed
  // configuration's reset values.
  @(posedge fe_clk);
  #(1.5);
  rst_n = 1'b1;
  cut_source(2);
  records[2] = send_block(2);

  wait_clk(16);
  read_register(STATUS_ADDRESS, status);
  if (status[0]) fail("STATUS.CORE_RESET still set after the core reset");
  if (status[9]) fail("a commit written during the core reset is pending");
  expect_register(IRQ_STATUS_ADDRESS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after the core reset");

  wait_started(records[2]);
  if (record_state[records[2]] != RECORD_RECEIVING) fail("bench sequence: the block after the core reset was not framed");
  commit_vectors(2);
  wait_finished(1);
  if (record_state[records[0]] != RECORD_ABORTED || record_state[records[1]] != RECORD_DISCARDED) begin
    fail("bench sequence: the reset did not meet the first two blocks as planned");
  end
endtask

// FRONT-END RESET IN MID-BLOCK
task automatic run_reset_fe();
  int records [3];

  turnaround_min = 3;
  turnaround_max = 30;
  prepare_vectors(0);
  set_enable(1'b1);

  records[0] = send_block(0);
  wait_started(records[0]);
  prepare_vectors(1);
  records[1] = send_block(1, 0, 0, 1800);

  // Samples keep coming during the reset and in the two cycles after it, and the next
  // block starts at the third fe_clk edge after the release.
  wait (source_record == records[1] && source_index >= 1000);
  @(posedge fe_clk);
  #(1.5);
  fe_rst_n = 1'b0;
  repeat (7) @(posedge fe_clk);
  #(1.5);
  fe_rst_n = 1'b1;
  cut_source(2);
  records[2] = send_block(2);

  // The discarded block's bank is free again, the first block still in processing.
  wait_clk(40);
  expect_register(STATUS_ADDRESS, 32'h0000_0062, 32'h0000_01E2, "banks after fe_rst_n");
  wait_finished(2);
endtask

// AXI RESET IN MID-COMMAND
task automatic run_reset_axi();
  localparam int SET = 5;
  int   records [3];
  int   edges;
  real  released;
  logic [31:0] data;
  logic [1:0]  response;

  turnaround_min = 3;
  turnaround_max = 30;

  // An odd number of commits leaves the commit toggle set.
  commit_vectors(SET);
  commit();
  commit();
  write_register(IRQ_ENABLE_ADDRESS, {29'h0, IRQ_DONE});
  set_enable(1'b1);

  records[0] = send_block(SET);
  wait (source_record == records[0] && source_index >= 600);

  // Another configuration is written but never committed.
  write_register(PATTERN_LO_ADDRESS, ~config_memory[SET][0]);
  write_register(PATTERN_HI_ADDRESS, ~config_memory[SET][1]);
  write_register(PRIOR_WEIGHT_ADDRESS, 32'h0404_0404);
  write_register(LLR_SCALE_ADDRESS, 32'h0000_0010);

  // A commit whose data never arrives is in flight when axi_rst_n falls, while the block
  // is still being received.
  while (axi_busy) @(negedge axi_clk);
  axi_busy = 1'b1;
  @(negedge axi_clk);
  s_axi_awaddr = COMMAND_ADDRESS;
  s_axi_awvalid = 1'b1;
  s_axi_wdata = COMMIT;
  s_axi_wstrb = 4'hF;
  s_axi_wvalid = 1'b0;
  s_axi_bready = 1'b1;
  repeat (3) begin
    if (s_axi_awready) begin
      @(negedge axi_clk);
      s_axi_awvalid = 1'b0;
    end else begin
      @(negedge axi_clk);
    end
  end
  @(posedge axi_clk);
  #(1.5);
  axi_rst_n = 1'b0;
  axi_drop();
  repeat (10) @(posedge axi_clk);
  #(1.5);

  // A read is presented in the first cycle after the release, and is accepted no earlier
  // than the seventh edge.
  axi_rst_n = 1'b1;
  released = $realtime;
  s_axi_araddr = ID_ADDRESS;
  s_axi_arvalid = 1'b1;
  s_axi_rready = 1'b1;
  axi_read_finish(ID_ADDRESS, data, response);
  axi_busy = 1'b0;
  if (response != OKAY || data !== ID_VALUE) fail($sformatf("first read after axi_rst_n gave 0x%08x, response %0d", data, response));
  edges = int'((address_accept_ns - released) / axi_period_ns() + 0.5);
  if (edges < 7) fail($sformatf("read accepted at axi_clk edge %0d after axi_rst_n rose", edges));

  read_step(CTRL_ADDRESS, 0);
  read_step(IRQ_STATUS_ADDRESS, 0);
  read_step(IRQ_ENABLE_ADDRESS, 0);
  read_step(PATTERN_LO_ADDRESS, PATTERN_LO_RESET);
  read_step(PATTERN_HI_ADDRESS, PATTERN_HI_RESET);
  read_step(PRIOR_WEIGHT_ADDRESS, PRIOR_WEIGHT_RESET);
  read_step(LLR_SCALE_ADDRESS, LLR_SCALE_RESET);
  run_steps();
  read_register(STATUS_ADDRESS, data);
  if (data[0] || data[9]) fail($sformatf("STATUS 0x%08x after axi_rst_n", data));

  // The block being received when ENABLE cleared is still received in full. Samples of
  // a block that starts while ENABLE is clear are ignored.
  records[1] = send_block(0, 10, 0, 300);
  wait (record_sent[records[1]]);
  wait_clk(GUARD + 8);
  set_enable(1'b1);

  // The next block still runs on the configuration committed before the reset.
  records[2] = send_block(SET, 10);
  wait_started(records[2]);
  wait_finished(2);
  if (record_state[records[1]] != RECORD_IGNORED) fail("bench sequence: the block sent while disabled was framed");
  if (record_state[records[0]] != RECORD_FINISHED) fail("bench sequence: the block in flight did not finish");

  // A commit after the reset is still taken.
  commit();
  core_config_known = 1'b0;
endtask

// REGISTERS AND CONFIGURATION
task automatic run_config();
  localparam int FIRST = 3;
  localparam int SECOND = 4;
  logic [11:0] early_address;
  logic [11:0] late_address;
  logic [31:0] early_value;
  logic [31:0] late_value;
  logic [31:0] status;
  int   records [2];
  int   bank;

  need_vectors(FIRST);
  need_vectors(SECOND);
  turnaround_min = 3;
  turnaround_max = 30;

  // reset values
  read_step(ID_ADDRESS, ID_VALUE);
  read_step(CTRL_ADDRESS, 0);
  read_step(COMMAND_ADDRESS, 0);
  read_step(STATUS_ADDRESS, 0);
  read_step(IRQ_STATUS_ADDRESS, 0);
  read_step(IRQ_ENABLE_ADDRESS, 0);
  read_step(BLOCKS_ADDRESS, 0);
  read_step(DROPPED_ADDRESS, 0);
  read_step(TRUNCATED_ADDRESS, 0);
  read_step(PASS_CYCLES_ADDRESS, 0);
  read_step(BLOCK_CYCLES_ADDRESS, 0);
  read_step(PATTERN_LO_ADDRESS, PATTERN_LO_RESET);
  read_step(PATTERN_HI_ADDRESS, PATTERN_HI_RESET);
  read_step(PRIOR_WEIGHT_ADDRESS, PRIOR_WEIGHT_RESET);
  read_step(LLR_SCALE_ADDRESS, LLR_SCALE_RESET);

  // unmapped addresses
  read_step(12'h02C, 0, SLVERR);
  read_step(12'h030, 0, SLVERR);
  read_step(12'h03C, 0, SLVERR);
  read_step(12'h050, 0, SLVERR);
  read_step(12'h400, 0, SLVERR);
  read_step(12'hFFC, 0, SLVERR);
  write_step(12'h030, 32'hFFFF_FFFF, 4'hF, SLVERR);
  write_step(12'h050, 32'hFFFF_FFFF, 4'hF, SLVERR);
  write_step(12'hFFC, 32'hFFFF_FFFF, 4'hF, SLVERR);
  read_step(12'h005, 0, SLVERR);
  read_step(12'h042, 0, SLVERR);
  write_step(12'h041, 32'hFFFF_FFFF, 4'hF, SLVERR);
  write_step(12'h007, 32'hFFFF_FFFF, 4'hF, SLVERR);
  read_step(PATTERN_LO_ADDRESS, PATTERN_LO_RESET);
  read_step(CTRL_ADDRESS, 0);

  // read-only registers ignore writes
  write_step(ID_ADDRESS, 32'h0);
  write_step(STATUS_ADDRESS, 32'hFFFF_FFFF);
  write_step(BLOCKS_ADDRESS, 32'hFFFF_FFFF);
  write_step(PASS_CYCLES_ADDRESS, 32'hFFFF_FFFF);
  read_step(ID_ADDRESS, ID_VALUE);
  read_step(STATUS_ADDRESS, 0);
  read_step(BLOCKS_ADDRESS, 0);
  read_step(PASS_CYCLES_ADDRESS, 0);

  // read-write fields and byte strobes
  write_step(CTRL_ADDRESS, 32'hFFFF_FFFE);
  read_step(CTRL_ADDRESS, 0);
  write_step(CTRL_ADDRESS, 32'hFFFF_FFFF, 4'h0);
  read_step(CTRL_ADDRESS, 0);
  write_step(CTRL_ADDRESS, 32'hFFFF_FFFF, 4'h1);
  read_step(CTRL_ADDRESS, 1);
  write_step(CTRL_ADDRESS, 32'h0);
  read_step(CTRL_ADDRESS, 0);
  write_step(IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFF);
  read_step(IRQ_ENABLE_ADDRESS, 7);
  write_step(IRQ_ENABLE_ADDRESS, 32'h0000_0005, 4'h1);
  read_step(IRQ_ENABLE_ADDRESS, 5);
  write_step(IRQ_ENABLE_ADDRESS, 32'h0);
  write_step(PATTERN_LO_ADDRESS, 32'hFFFF_FFFF);
  read_step(PATTERN_LO_ADDRESS, 32'hFFFF_FFFF);
  write_step(PATTERN_LO_ADDRESS, 32'h1122_3344);
  write_step(PATTERN_LO_ADDRESS, 32'hAABB_CCDD, 4'b0101);
  read_step(PATTERN_LO_ADDRESS, 32'h11BB_33DD);
  write_step(PATTERN_LO_ADDRESS, 32'h5566_7788, 4'b1010);
  read_step(PATTERN_LO_ADDRESS, 32'h55BB_77DD);
  write_step(PATTERN_HI_ADDRESS, 32'h0);
  read_step(PATTERN_HI_ADDRESS, 32'h0);
  write_step(PATTERN_HI_ADDRESS, 32'hA5C3_5A3C, 4'b0011);
  read_step(PATTERN_HI_ADDRESS, 32'h0000_5A3C);
  write_step(PATTERN_HI_ADDRESS, 32'hA5C3_0000, 4'b1100);
  read_step(PATTERN_HI_ADDRESS, 32'hA5C3_5A3C);
  write_step(PRIOR_WEIGHT_ADDRESS, 32'hFFFF_FFFF);
  read_step(PRIOR_WEIGHT_ADDRESS, 32'h1F1F_1F1F);
  write_step(PRIOR_WEIGHT_ADDRESS, 32'h0, 4'b0010);
  read_step(PRIOR_WEIGHT_ADDRESS, 32'h1F1F_001F);
  write_step(LLR_SCALE_ADDRESS, 32'hFFFF_FFFF);
  read_step(LLR_SCALE_ADDRESS, 32'h1F);
  write_step(LLR_SCALE_ADDRESS, 32'h0, 4'b1110);
  read_step(LLR_SCALE_ADDRESS, 32'h1F);
  write_step(IRQ_STATUS_ADDRESS, 32'hFFFF_FFFF);
  read_step(IRQ_STATUS_ADDRESS, 0);
  read_step(STATUS_ADDRESS, 0);
  run_steps();

  // first configuration
  commit_vectors(FIRST);
  write_register(IRQ_ENABLE_ADDRESS, {29'h0, 3'b111});
  set_enable(1'b1);

  // The block starts between the two pattern writes of the next configuration.
  if (config_memory[FIRST][0] != config_memory[SECOND][0]) begin
    early_address = PATTERN_LO_ADDRESS;
    early_value = config_memory[SECOND][0];
    late_address = PATTERN_HI_ADDRESS;
    late_value = config_memory[SECOND][1];
  end else begin
    early_address = PATTERN_HI_ADDRESS;
    early_value = config_memory[SECOND][1];
    late_address = PATTERN_LO_ADDRESS;
    late_value = config_memory[SECOND][0];
  end
  if (config_memory[FIRST][0] == config_memory[SECOND][0] && config_memory[FIRST][1] == config_memory[SECOND][1]) begin
    fail("bench vectors: block_03 and block_04 share their preamble pattern");
  end
  write_register(early_address, early_value);
  records[0] = send_block(FIRST);
  wait_started(records[0]);
  write_register(late_address, late_value);
  write_register(PRIOR_WEIGHT_ADDRESS, config_memory[SECOND][2]);
  write_register(LLR_SCALE_ADDRESS, config_memory[SECOND][3]);
  expect_register(STATUS_ADDRESS, 0, 32'h0000_0200, "COMMIT_PENDING before the commit");

  // STATUS follows the first block through its passes. The commit lands in its pass 1,
  // and the second block starts after it.
  for (int p = 0; p < 5; p++) begin
    wait (decoder_record == records[0] && decoder_pass == p && extrinsic_count >= 100);
    bank = record_bank[records[0]];
    read_register(STATUS_ADDRESS, status);
    if (decoder_record == records[0] && decoder_pass == p && extrinsic_count < 400) begin
      if (status[1] !== 1'b1 || status[4:2] !== p[2:0]) fail($sformatf("STATUS 0x%08x in pass %0d: BUSY or PASS wrong", status, p));
      if (bank >= 0 && status[6 + 2 * bank -: 2] !== 2'd3) fail($sformatf("STATUS 0x%08x: bank %0d not processing", status, bank));
      if (p == 0 && bank >= 0 && status[6 + 2 * (1 - bank) -: 2] !== 2'd0) fail($sformatf("STATUS 0x%08x: idle bank not free", status));
    end
    if (p == 1) begin
      commit();
      for (int i = 0; i < 4; i++) core_config[i] = config_memory[SECOND][i];
      records[1] = send_block(SECOND);
    end
  end

  wait_finished(1);

  // write one to clear
  wait_clk(40);
  if (irq !== 1'b1) fail("irq low after a block finished with DONE enabled");
  expect_register(IRQ_STATUS_ADDRESS, {29'h0, IRQ_DONE}, 32'hFFFF_FFFF, "IRQ_STATUS after the first block");
  write_register(IRQ_STATUS_ADDRESS, 32'h0);
  expect_register(IRQ_STATUS_ADDRESS, {29'h0, IRQ_DONE}, 32'hFFFF_FFFF, "IRQ_STATUS after writing zero");
  write_register(IRQ_STATUS_ADDRESS, 32'hFFFF_FFFF, 4'b1110);
  expect_register(IRQ_STATUS_ADDRESS, {29'h0, IRQ_DONE}, 32'hFFFF_FFFF, "IRQ_STATUS after a write without strobe 0");
  write_register(IRQ_ENABLE_ADDRESS, {29'h0, 3'b110});
  wait_clk(4);
  if (irq !== 1'b0) fail("irq high with DONE set but not enabled");
  write_register(IRQ_ENABLE_ADDRESS, {29'h0, 3'b111});
  wait_clk(4);
  if (irq !== 1'b1) fail("irq low with DONE set and enabled");
  write_register(IRQ_STATUS_ADDRESS, {29'h0, IRQ_DROPPED | IRQ_TRUNCATED});
  expect_register(IRQ_STATUS_ADDRESS, {29'h0, IRQ_DONE}, 32'hFFFF_FFFF, "IRQ_STATUS after clearing other bits");
  write_register(IRQ_STATUS_ADDRESS, {29'h0, IRQ_DONE});
  expect_register(IRQ_STATUS_ADDRESS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing DONE");
  wait_clk(8);
  if (irq !== 1'b0) fail("irq high after IRQ_STATUS was cleared");

  wait_finished(2);
  wait_clk(40);
  check_statistics();

  // counter clear, with a commit in the same write
  write_register(COMMAND_ADDRESS, CLEAR | COMMIT);
  wait_clk(16);
  expect_register(BLOCKS_ADDRESS, 0, 32'hFFFF_FFFF, "BLOCKS after CLEAR");
  expect_register(PASS_CYCLES_ADDRESS, 0, 32'hFFFF_FFFF, "PASS_CYCLES after CLEAR");
  expect_register(BLOCK_CYCLES_ADDRESS, 0, 32'hFFFF_FFFF, "BLOCK_CYCLES after CLEAR");
  expect_register(STATUS_ADDRESS, 0, 32'h0000_0200, "COMMIT_PENDING after CLEAR and COMMIT");
  model_blocks = 0;
  statistics_valid = 1'b0;
endtask

// MISPLACED START FLAGS
task automatic run_misplaced_start();
  int cut [4];
  int first;
  int second;

  for (int b = 0; b < 3; b++) need_vectors(b);
  turnaround_min = 3;
  turnaround_max = 30;
  source_idle_start_noise = 1'b1;
  write_register(IRQ_ENABLE_ADDRESS, {29'h0, IRQ_TRUNCATED});
  prepare_vectors(6);
  set_enable(1'b1);

  // Four blocks in a row are cut short: after 1,000 samples, in the preamble, and twice
  // just after claiming a bank.
  cut[0] = send_block(0, 0, 0, 1000);
  cut[1] = send_block(1, 0, 0, 30);
  cut[2] = send_block(2, 0, 0, 100);
  cut[3] = send_block(0, 0, 0, 70);

  // Then a pair of whole blocks must get both banks.
  first = send_block(6, 0, 0, BLOCK_SAMPLES, 1500);
  wait_started(first);
  prepare_vectors(7);
  second = send_block(7, 0, 10);
  wait_finished(2);

  if (model_truncated != 4) fail($sformatf("bench sequence: %0d truncations instead of 4", model_truncated));
  if (record_bank[first] == record_bank[second]) fail("bench sequence: the last pair did not use both banks");
endtask

// WEAK CLEAN CHANNELS
task automatic run_weak_channels();
  localparam int SET = 8;
  int stray;

  turnaround_min = 3;
  turnaround_max = 30;
  prepare_vectors(SET);
  set_enable(1'b1);

  // Two samples without a start flag go first. The FIFO write pointers then stop at
  // 2,114 with the block's last sample, which must leave with no later write behind it.
  stray = new_record(-1, 2, 0, 0, -1, 1'b0);
  source_queue.push_back(stray);
  void'(send_block(SET));
  wait_finished(1);
endtask

// FRONT-END RESET RACES
// Each sweep lets fe_rst_n fall at a range of offsets after the fe_clk edge that takes one
// framing event, and holds it low for five fe_clk cycles. Every block is sent so that this
// edge comes race_lead_ns before a rising edge of clk, so the offset alone moves the reset
// across the clk cycles in which the framing takes the sample.
localparam real RACE_FIRST_NS   = 1.0;
localparam real RACE_LAST_NS    = 111.0;
localparam real RACE_LEAD_SPAN  = 0.25;
localparam int  RACE_CUT_LENGTH = CLAIM_WORD + 16;

real   race_lead_ns = 6.0;   // +lead_ns, from the event's fe_clk edge to the next clk edge
real   race_offset  [$];
string race_outcome [$];
int    race_record  [$];     // block processed after the point

// The decoder runs at full rate, and the first point finds both banks free.
task automatic race_start(input real step, input logic [2:0] irq_enable, output int points);
  for (int b = 0; b < VECTOR_SETS; b++) need_vectors(b);
  void'($value$plusargs("lead_ns=%f", race_lead_ns));
  points = int'($floor((RACE_LAST_NS - RACE_FIRST_NS) / step)) + 1;
  time_limit_ns = $realtime + 200000.0 * points + 1000000.0;
  turnaround_min = 4;
  turnaround_max = 4;
  write_register(IRQ_ENABLE_ADDRESS, {29'h0, irq_enable});
  prepare_vectors(0);
  set_enable(1'b1);
endtask

// time from a given time to the next rising edge of clk
function automatic real clk_lead(input real at_ns);
  real since;

  since = at_ns - clk_edge_ns;
  since = since - period_ns * $floor(since / period_ns);
  return period_ns - since;
endfunction

// The clk phase moves by only 0.02 ns every ten fe_clk cycles, so this can take several
// hundred fe_clk cycles.
task automatic align_source(input int sample);
  real lead;

  while (source_active >= 0 || source_queue.size() > 0) @(posedge fe_clk);
  forever begin
    @(posedge fe_clk);
    lead = clk_lead($realtime + FE_PERIOD_NS * (sample + 1));
    if (lead >= race_lead_ns && lead < race_lead_ns + RACE_LEAD_SPAN) break;
  end
endtask

// Returns just after the fe_clk edge that takes the sample.
task automatic wait_sample(input int r, input int index);
  real lead;

  wait (source_record == r && source_index == index);
  @(posedge fe_clk);
  lead = clk_lead($realtime);
  if (lead < race_lead_ns || lead >= race_lead_ns + RACE_LEAD_SPAN) begin
    fail($sformatf("bench timing: sample %0d taken %0.3f ns before a clk edge, not %0.3f ns", index, lead, race_lead_ns));
  end
endtask

task automatic fe_reset_pulse(input real offset);
  #(offset);
  fe_rst_n = 1'b0;
  #(5.0 * FE_PERIOD_NS);
  fe_rst_n = 1'b1;
endtask

function automatic int send_filler(input int length);
  int r;

  r = new_record(-1, length, 0, 0, -1, 1'b1);
  source_queue.push_back(r);
  return r;
endfunction

task automatic wait_bank_free();
  while (source_active >= 0 || source_queue.size() > 0 || frame_active ||
         (bank_state[0] != BANK_FREE && bank_state[1] != BANK_FREE)) begin
    @(negedge clk);
  end
  wait_clk(8);
endtask

task automatic wait_idle();
  while (source_active >= 0 || source_queue.size() > 0 || frame_active ||
         processing_queue.size() > 0 || decoder_record >= 0) begin
    @(negedge clk);
  end
  wait_clk(8);
endtask

// A block that the model queued as complete, but which the design discarded.
function automatic void forget_block(input int r);
  for (int i = 0; i < processing_queue.size(); i++) begin
    if (processing_queue[i] == r) begin
      processing_queue.delete(i);
      break;
    end
  end
  release_bank(record_bank[r]);
  record_state[r] = RECORD_DISCARDED;
endfunction

task automatic expect_banks(input string label);
  logic [31:0] status;
  int field;
  bit busy;
  bit match;

  read_register(STATUS_ADDRESS, status);
  busy = 1'b0;
  for (int b = 0; b < 2; b++) begin
    field = status[6 + 2 * b -: 2];
    if (field == BANK_PROCESSING) busy = 1'b1;

    // The model marks a bank processing only at its first extrinsic word.
    if (bank_state[b] == BANK_COMPLETE) begin
      match = field == BANK_COMPLETE || field == BANK_PROCESSING;
    end else begin
      match = field == bank_state[b];
    end
    if (!match) fail($sformatf("STATUS 0x%08x %s: bank %0d in state %0d, expected %0d", status, label, b, field, bank_state[b]));
  end
  if (status[1] !== busy) fail($sformatf("STATUS 0x%08x %s: BUSY disagrees with the bank states", status, label));
endtask

task automatic expect_counts(input string label);
  expect_register(BLOCKS_ADDRESS, model_blocks & 32'hFFFF, 32'hFFFF_FFFF, {"BLOCKS ", label});
  expect_register(DROPPED_ADDRESS, model_dropped & 32'hFFFF, 32'hFFFF_FFFF, {"DROPPED ", label});
  expect_register(TRUNCATED_ADDRESS, model_truncated & 32'hFFFF, 32'hFFFF_FFFF, {"TRUNCATED ", label});
  expect_register(IRQ_STATUS_ADDRESS, {29'h0, model_irq_status}, 32'hFFFF_FFFF, {"IRQ_STATUS ", label});
endtask

function automatic void race_report(input string event_name);
  string line;
  int    r;

  for (int i = 0; i < race_offset.size(); i++) begin
    line = $sformatf("fe_rst_n %5.1f ns after %s: %s", race_offset[i], event_name, race_outcome[i]);
    r = race_record[i];
    if (r >= 0 && record_state[r] == RECORD_FINISHED) begin
      line = {line, $sformatf(", block_%02d processed from bank %0d, words differing by pass %0d %0d %0d %0d %0d",
                              record_set[r], record_bank[r], record_mismatches[r][0], record_mismatches[r][1],
                              record_mismatches[r][2], record_mismatches[r][3], record_mismatches[r][4])};
    end
    $display("%s", line);
  end
  race_offset.delete();
  race_outcome.delete();
  race_record.delete();
endfunction

// FRONT-END RESET AFTER THE LAST SAMPLE
// The block is either discarded and counted nowhere, or kept whole and processed. From the
// second point on, the block ahead of it is in processing in the other bank.
task automatic run_fe_reset_last();
  localparam real STEP = 2.0;
  int    points;
  int    set;
  int    r;
  int    bank;
  real   offset;
  string label;
  logic [31:0] status;

  race_start(STEP, 3'b111, points);
  fe_reset_race = 1'b1;

  for (int point = 0; point < points; point++) begin
    offset = RACE_FIRST_NS + STEP * point;
    set = point % VECTOR_SETS;
    label = $sformatf("after fe_rst_n %0.1f ns past word 2111", offset);
    wait_bank_free();
    prepare_vectors(set);
    align_source(BLOCK_SAMPLES - 1);
    r = send_block(set);
    wait_sample(r, BLOCK_SAMPLES - 1);
    fe_reset_pulse(offset);
    wait_clk(16);

    bank = record_bank[r];
    if (bank < 0) begin
      fail($sformatf("bench sequence: block_%02d found no bank", set));
      continue;
    end
    read_register(STATUS_ADDRESS, status);
    race_offset.push_back(offset);
    race_record.push_back(r);
    case (status[6 + 2 * bank -: 2])
      BANK_FREE: begin
        if (decoder_record == r) fail($sformatf("block_%02d sends extrinsic words from bank %0d, which STATUS shows free", set, bank));
        forget_block(r);
        race_outcome.push_back("discarded");
      end
      BANK_FILLING: begin
        fail($sformatf("STATUS 0x%08x %s: bank %0d still filling", status, label, bank));
        race_outcome.push_back("left filling");
      end
      default: race_outcome.push_back("kept");
    endcase
    expect_banks(label);
    expect_counts(label);
  end

  wait_idle();
  race_report("word 2111");
  fe_reset_race = 1'b0;
endtask

// FRONT-END RESET AFTER THE BANK CLAIM
// The block is discarded whether the reset reaches the framing before or after word 64,
// and the block that follows must get the freed bank.
task automatic run_fe_reset_claim();
  localparam real STEP = 4.0;
  int    points;
  int    set;
  int    claimant;
  real   offset;
  string label;

  race_start(STEP, 3'b111, points);

  for (int point = 0; point < points; point++) begin
    offset = RACE_FIRST_NS + STEP * point;
    set = point % VECTOR_SETS;
    label = $sformatf("after fe_rst_n %0.1f ns past word 64", offset);
    wait_bank_free();
    prepare_vectors(set);
    align_source(CLAIM_WORD);
    claimant = send_filler(CLAIM_WORD + 4);
    wait_sample(claimant, CLAIM_WORD);
    fe_reset_pulse(offset);
    wait_clk(16);

    if (record_state[claimant] != RECORD_DISCARDED) fail("bench sequence: the claiming block was not discarded");
    expect_banks(label);
    expect_counts(label);
    race_offset.push_back(offset);
    race_outcome.push_back("discarded");
    race_record.push_back(send_block(set));
  end

  wait_idle();
  race_report("word 64");
endtask

// FRONT-END RESET AFTER A TRUNCATING START FLAG
// A block that holds a bank is cut by the start flag of a new one, and fe_rst_n falls after
// that flag. If the framing took the flag first, the cut block is counted in TRUNCATED and
// the new one is discarded. Otherwise the flag was emptied with the FIFO, and the cut block
// is the one discarded, counted nowhere. Either way both banks are free afterwards.
task automatic run_fe_reset_truncate();
  localparam real STEP = 4.0;
  int    points;
  int    set;
  int    cut;
  int    flagged;
  real   offset;
  string label;
  logic [31:0] count;

  // TRUNCATED stays out of IRQ_ENABLE, because the model learns only from the counter
  // whether the flag reached the framing.
  race_start(STEP, IRQ_DONE | IRQ_DROPPED, points);

  for (int point = 0; point < points; point++) begin
    offset = RACE_FIRST_NS + STEP * point;
    set = point % VECTOR_SETS;
    label = $sformatf("after fe_rst_n %0.1f ns past the start flag", offset);
    wait_bank_free();
    prepare_vectors(set);
    write_register(IRQ_STATUS_ADDRESS, {29'h0, IRQ_TRUNCATED});
    align_source(RACE_CUT_LENGTH);
    cut = send_filler(RACE_CUT_LENGTH);
    flagged = send_filler(4);
    wait_sample(flagged, 0);
    fe_reset_pulse(offset);
    wait_clk(16);

    if (record_state[cut] != RECORD_CUT || record_state[flagged] != RECORD_DISCARDED) begin
      fail("bench sequence: the start flag and fe_rst_n did not meet the blocks as planned");
    end
    race_offset.push_back(offset);
    read_register(TRUNCATED_ADDRESS, count);
    if (count[15:0] == model_truncated[15:0]) begin
      race_outcome.push_back("cut block truncated, new block discarded");
    end else if (count[15:0] == model_truncated[15:0] - 16'd1) begin
      model_truncated = model_truncated - 1;
      model_irq_status = model_irq_status & ~IRQ_TRUNCATED;
      record_state[cut] = RECORD_DISCARDED;
      race_outcome.push_back("start flag emptied with the FIFO, cut block discarded");
    end else begin
      fail($sformatf("TRUNCATED reads %0d %s, expected %0d or %0d", count[15:0], label, model_truncated - 1, model_truncated));
      race_outcome.push_back("miscounted");
    end
    expect_banks(label);
    expect_counts(label);
    race_record.push_back(send_block(set));
  end

  wait_idle();
  race_report("the start flag");
endtask
