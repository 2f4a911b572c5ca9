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
