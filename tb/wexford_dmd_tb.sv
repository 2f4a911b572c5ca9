`timescale 1ns/1ps

module wexford_dmd_tb;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS           = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS         = 12'h004;
  localparam logic [11:0] COMMAND_ADDRESS      = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS       = 12'h00C;
  localparam logic [11:0] IRQ_STATUS_ADDRESS   = 12'h010;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS   = 12'h014;
  localparam logic [11:0] BLOCKS_ADDRESS       = 12'h018;
  localparam logic [11:0] DROPPED_ADDRESS      = 12'h01C;
  localparam logic [11:0] TRUNCATED_ADDRESS    = 12'h020;
  localparam logic [11:0] PASS_CYCLES_ADDRESS  = 12'h024;
  localparam logic [11:0] BLOCK_CYCLES_ADDRESS = 12'h028;
  localparam logic [11:0] PATTERN_LO_ADDRESS   = 12'h040;
  localparam logic [11:0] PATTERN_HI_ADDRESS   = 12'h044;
  localparam logic [11:0] PRIOR_WEIGHT_ADDRESS = 12'h048;
  localparam logic [11:0] LLR_SCALE_ADDRESS    = 12'h04C;

  localparam logic [31:0] ID_VALUE             = 32'h57444D31;
  localparam logic [31:0] PATTERN_LO_RESET     = 32'h3C5A96F0;
  localparam logic [31:0] PATTERN_HI_RESET     = 32'hE1D2B487;
  localparam logic [31:0] PRIOR_WEIGHT_RESET   = 32'h100C0804;
  localparam logic [31:0] LLR_SCALE_RESET      = 32'h0000000C;

  localparam logic [31:0] COMMIT = 32'h1;
  localparam logic [31:0] CLEAR  = 32'h2;

  localparam logic [2:0] IRQ_DONE      = 3'b001;
  localparam logic [2:0] IRQ_DROPPED   = 3'b010;
  localparam logic [2:0] IRQ_TRUNCATED = 3'b100;

  localparam logic [1:0] OKAY    = 2'b00;
  localparam logic [1:0] SLVERR  = 2'b10;
  localparam logic [1:0] ABORTED = 2'b01;  // bench marker, never driven by the slave

  // SIZES
  localparam int VECTOR_SETS   = 9;
  localparam int BLOCK_SAMPLES = 2112;
  localparam int WORDS         = 512;
  localparam int RECORDS       = 256;
  localparam int CLAIM_WORD    = 64;

  // Events closer than this many clk cycles are not ordered by the bench, because the
  // FIFO and the reset synchronizers add a latency that only the design knows.
  localparam int GUARD = 64;

  localparam int STALL_LIMIT = 12000;

  // bank states, as in STATUS
  localparam int BANK_FREE       = 0;
  localparam int BANK_FILLING    = 1;
  localparam int BANK_COMPLETE   = 2;
  localparam int BANK_PROCESSING = 3;

  // record states
  localparam int RECORD_QUEUED    = 0;
  localparam int RECORD_RECEIVING = 1;
  localparam int RECORD_IGNORED   = 2;
  localparam int RECORD_DROPPED   = 3;
  localparam int RECORD_CUT       = 4;
  localparam int RECORD_COMPLETE  = 5;
  localparam int RECORD_RUNNING   = 6;
  localparam int RECORD_FINISHED  = 7;
  localparam int RECORD_ABORTED   = 8;
  localparam int RECORD_DISCARDED = 9;

  // decoder prior phases
  localparam int PRIOR_IDLE       = 0;
  localparam int PRIOR_TURNAROUND = 1;
  localparam int PRIOR_SENDING    = 2;

  // CLOCKS AND RESETS
  logic clk       = 1'b0;
  logic axi_clk   = 1'b0;
  logic fe_clk    = 1'b0;
  logic rst_n     = 1'b0;
  logic axi_rst_n = 1'b0;
  logic fe_rst_n  = 1'b0;

  localparam real FE_PERIOD_NS = 50.0;

  real period_ns = 12.82;
  string test_name = "workload";

  // The divided clock toggles on every clk rising edge, so its rising edges line up
  // with every other clk rising edge.
  initial begin
    #(1.0);
    forever begin
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // The offset keeps fe_clk edges off every clk edge at 1 ps resolution.
  initial begin
    #(3.713);
    forever begin
      fe_clk = 1'b1;
      #(FE_PERIOD_NS / 2.0);
      fe_clk = 1'b0;
      #(FE_PERIOD_NS / 2.0);
    end
  end

  int  cycle = 0;
  real clk_edge_ns = 0.0;   // last rising edge of clk

  function automatic real axi_period_ns();
    return 2.0 * period_ns;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    clk_edge_ns = $realtime;
  end

  // DESIGN
  logic        smp_valid = 1'b0;
  logic        smp_start = 1'b0;
  logic [31:0] smp_data  = 32'h0;
  logic        dec_prior_valid = 1'b0;
  logic [31:0] dec_prior_data  = 32'h0;
  logic        dec_prior_ready;
  logic        dec_extrinsic_valid;
  logic [31:0] dec_extrinsic_data;
  logic        dec_extrinsic_ready = 1'b0;
  logic [11:0] s_axi_awaddr  = 12'h0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata   = 32'h0;
  logic [3:0]  s_axi_wstrb   = 4'h0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [11:0] s_axi_araddr  = 12'h0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
  logic        irq;
  logic [7:0]  scan_out;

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
    .scan_in             (8'h00),
    .scan_out            (scan_out)
  );

  // CHECK REPORTING
  int failures = 0;
  int reported = 0;
  int mismatches = 0;
  int words_checked = 0;

  function automatic void fail(input string reason);
    failures = failures + 1;
    reported = reported + 1;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, reason);
    if (reported >= 16) begin
      $display("BENCH FAIL stopped after %0d failed checks", failures);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failed checks", failures);
    end
    $finish;
  endtask

  function automatic int unsigned scramble(input int unsigned state);
    int unsigned next;

    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // VECTORS
  logic [31:0] sample_memory    [VECTOR_SETS][BLOCK_SAMPLES];
  logic [31:0] prior_memory     [VECTOR_SETS][4 * WORDS];
  logic [31:0] extrinsic_memory [VECTOR_SETS][5 * WORDS];
  logic [31:0] config_memory    [VECTOR_SETS][4];
  bit          vectors_loaded   [VECTOR_SETS];
  logic [31:0] hex_words[$];

  // Sets that are absent are only an error in a run that uses them.
  task automatic load_vectors();
    string names [4];
    int    sizes [4];
    int    fd;
    int    code;
    string line;
    logic [31:0] value;

    names[0] = "config";
    names[1] = "samples";
    names[2] = "priors";
    names[3] = "extrinsic";
    sizes[0] = 4;
    sizes[1] = BLOCK_SAMPLES;
    sizes[2] = 4 * WORDS;
    sizes[3] = 5 * WORDS;
    for (int set = 0; set < VECTOR_SETS; set++) begin
      vectors_loaded[set] = 1'b1;
      for (int f = 0; f < 4; f++) begin
        hex_words.delete();
        fd = $fopen($sformatf("tests/cases/blocks/block_%02d/%s.hex", set, names[f]), "r");
        if (fd == 0) begin
          vectors_loaded[set] = 1'b0;
          break;
        end
        while (!$feof(fd)) begin
          line = "";
          code = $fgets(line, fd);
          if (code == 0) break;
          if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
          if ($sscanf(line, "%h", value) == 1) hex_words.push_back(value);
        end
        $fclose(fd);
        if (hex_words.size() != sizes[f]) begin
          fail($sformatf("block_%02d/%s.hex holds %0d words, expected %0d", set, names[f], hex_words.size(), sizes[f]));
          vectors_loaded[set] = 1'b0;
          break;
        end
        for (int i = 0; i < sizes[f]; i++) begin
          case (f)
            0: config_memory[set][i] = hex_words[i];
            1: sample_memory[set][i] = hex_words[i];
            2: prior_memory[set][i] = hex_words[i];
            default: extrinsic_memory[set][i] = hex_words[i];
          endcase
        end
      end
    end
  endtask

  function automatic void need_vectors(input int set);
    if (!vectors_loaded[set]) fail($sformatf("vectors of block_%02d are missing or incomplete", set));
  endfunction

  // RECORDS
  // One record for every stretch of samples that the source sends, whole block or not.
  int  record_count = 0;
  int  record_set          [RECORDS];   // vector set, -1 for filler samples
  int  record_length       [RECORDS];
  int  record_gap          [RECORDS];
  int  record_holes        [RECORDS];   // chance in 100 of an idle fe_clk cycle
  int  record_phantom      [RECORDS];   // index before which smp_start is raised with smp_valid low
  bit  record_start_flag   [RECORDS];
  int  record_state        [RECORDS];
  int  record_bank         [RECORDS];
  bit  record_started      [RECORDS];   // start flag taken
  bit  record_sent         [RECORDS];
  int  record_last_cycle   [RECORDS];   // cycle count when the last sample was taken
  int  record_pass_cycles  [RECORDS][5];
  int  record_mismatches   [RECORDS][5];
  real record_pass_from_ns [RECORDS][5];
  real record_pass_to_ns   [RECORDS][5];
  int  record_order        [RECORDS];   // position in processing order
  bit  record_config_ok    [RECORDS];   // the core held the block's own configuration at its start

  function automatic int new_record(input int set, input int length, input int gap, input int holes,
                                    input int phantom, input bit start_flag);
    int r;

    if (record_count == RECORDS) begin
      fail($sformatf("bench sequence: more than %0d records", RECORDS));
      $display("BENCH FAIL %0d failed checks", failures);
      $finish;
    end
    r = record_count;
    record_count = record_count + 1;
    record_set[r] = set;
    record_length[r] = length;
    record_gap[r] = gap;
    record_holes[r] = holes;
    record_phantom[r] = phantom;
    record_start_flag[r] = start_flag;
    record_state[r] = RECORD_QUEUED;
    record_bank[r] = -1;
    record_started[r] = 1'b0;
    record_sent[r] = 1'b0;
    record_last_cycle[r] = 0;
    record_order[r] = -1;
    record_config_ok[r] = 1'b0;
    for (int p = 0; p < 5; p++) begin
      record_pass_cycles[r][p] = 0;
      record_mismatches[r][p] = 0;
      record_pass_from_ns[r][p] = 0.0;
      record_pass_to_ns[r][p] = 0.0;
    end
    return r;
  endfunction

  // DESIGN MODEL
  // Framing, banks, counters and interrupt bits as the design must keep them, driven by
  // what the bench sees at the pins.
  bit  model_enable = 1'b0;
  int  enable_change_cycle = -100000;
  int  commit_cycle = -100000;
  bit  core_config_known = 1'b0;   // software commits before the first block
  logic [31:0] core_config [4];
  int  bank_state [2];
  int  processing_queue[$];

  bit  frame_active = 1'b0;
  int  frame_record = -1;
  int  frame_count = 0;
  int  frame_bank = -1;

  int  core_release_cycle = 0;
  int  fe_edges_since_core_release = 0;
  int  fe_edges_since_fe_release = 0;
  int  last_claim_cycle = -100000;
  int  last_release_cycle = -100000;
  int  last_complete_cycle = -100000;
  int  last_block_end_cycle = 0;

  int  model_blocks = 0;
  int  model_dropped = 0;
  int  model_truncated = 0;
  logic [2:0] model_irq_status = 3'b000;
  logic [2:0] model_irq_enable = 3'b000;

  // pass statistics since the last clear of the design's counters
  bit  statistics_valid = 1'b1;
  int  epoch_feedback_max = 0;
  int  epoch_pass0_bound_max = 0;
  int  epoch_last_block_bound = 0;
  int  epoch_last_feedback_sum = 0;
  int  epoch_blocks = 0;

  int  progress_cycle = 0;
  bit  irq_must_stay_low = 1'b0;

  // Set by runs that let fe_rst_n race the end of a block. Such a run reads the outcome
  // from the design and corrects the model itself.
  bit  fe_reset_race = 1'b0;

  initial begin
    core_config[0] = PATTERN_LO_RESET;
    core_config[1] = PATTERN_HI_RESET;
    core_config[2] = PRIOR_WEIGHT_RESET;
    core_config[3] = LLR_SCALE_RESET;
    for (int b = 0; b < 2; b++) begin
      bank_state[b] = BANK_FREE;
    end
  end

  function automatic void release_bank(input int bank);
    if (bank < 0) return;
    bank_state[bank] = BANK_FREE;
  endfunction

  function automatic void sample_taken(input int r, input int index, input bit start);
    bit blocked;

    progress_cycle = cycle;
    // Samples count from the third fe_clk edge after either reset rises.
    blocked = !fe_rst_n || !rst_n || fe_edges_since_core_release < 3 || fe_edges_since_fe_release < 3;
    if (blocked) begin
      if (start && r >= 0) record_state[r] = RECORD_IGNORED;
      return;
    end

    if (start) begin
      if (cycle - enable_change_cycle < GUARD) fail("bench timing: a start flag is too close to a change of ENABLE");
      if (cycle - commit_cycle < GUARD) fail("bench timing: a start flag is too close to a commit");

      if (frame_active) begin
        model_truncated = model_truncated + 1;
        model_irq_status = model_irq_status | IRQ_TRUNCATED;
        release_bank(frame_bank);
        if (frame_record >= 0) record_state[frame_record] = RECORD_CUT;
      end
      frame_active = 1'b0;

      if (r >= 0) record_started[r] = 1'b1;
      if (model_enable) begin
        frame_active = 1'b1;
        frame_record = r;
        frame_count = 0;
        frame_bank = -1;
        if (r >= 0) begin
          record_state[r] = RECORD_RECEIVING;
          record_config_ok[r] = core_config_known;
          if (record_set[r] >= 0) begin
            for (int i = 0; i < 4; i++) begin
              if (core_config[i] !== config_memory[record_set[r]][i]) record_config_ok[r] = 1'b0;
            end
          end
        end
      end else if (r >= 0) begin
        record_state[r] = RECORD_IGNORED;
      end
    end

    if (!frame_active) return;
    if (r != frame_record || index != frame_count) begin
      fail($sformatf("bench model lost framing: record %0d index %0d against %0d, %0d", r, index, frame_record, frame_count));
      frame_active = 1'b0;
      return;
    end

    if (frame_count == CLAIM_WORD) begin
      if (cycle - last_release_cycle < GUARD) fail("bench timing: a bank claim is too close to a bank release");
      last_claim_cycle = cycle;
      if (bank_state[0] == BANK_FREE) begin
        frame_bank = 0;
      end else if (bank_state[1] == BANK_FREE) begin
        frame_bank = 1;
      end else begin
        frame_bank = -1;
      end
      if (frame_bank < 0) begin
        model_dropped = model_dropped + 1;
        model_irq_status = model_irq_status | IRQ_DROPPED;
        if (r >= 0) record_state[r] = RECORD_DROPPED;
        frame_active = 1'b0;
        return;
      end
      bank_state[frame_bank] = BANK_FILLING;
      if (r >= 0) record_bank[r] = frame_bank;
    end

    if (frame_count == BLOCK_SAMPLES - 1) begin
      bank_state[frame_bank] = BANK_COMPLETE;
      last_complete_cycle = cycle;
      if (r >= 0) begin
        if (record_set[r] >= 0 && !record_config_ok[r]) begin
          fail($sformatf("bench sequence: block_%02d started with another configuration in the core", record_set[r]));
        end
        record_state[r] = RECORD_COMPLETE;
        record_last_cycle[r] = cycle;
        processing_queue.push_back(r);
      end
      frame_active = 1'b0;
    end
    frame_count = frame_count + 1;
  endfunction

  // RESET EVENTS
  always @(negedge rst_n) begin
    for (int b = 0; b < 2; b++) release_bank(b);
    if (frame_active && frame_record >= 0) record_state[frame_record] = RECORD_DISCARDED;
    frame_active = 1'b0;
    while (processing_queue.size() > 0) record_state[processing_queue.pop_front()] = RECORD_ABORTED;
    decoder_reset();
    model_blocks = 0;
    model_dropped = 0;
    model_truncated = 0;
    core_config[0] = PATTERN_LO_RESET;
    core_config[1] = PATTERN_HI_RESET;
    core_config[2] = PRIOR_WEIGHT_RESET;
    core_config[3] = LLR_SCALE_RESET;
    core_config_known = 1'b1;
    statistics_valid = 1'b1;
    epoch_feedback_max = 0;
    epoch_pass0_bound_max = 0;
    epoch_blocks = 0;
  end

  always @(posedge rst_n) begin
    core_release_cycle = cycle;
    fe_edges_since_core_release = 0;
  end

  always @(negedge fe_rst_n) begin
    if (!fe_reset_race && cycle - last_complete_cycle < GUARD) fail("bench timing: fe_rst_n follows the end of a block too closely");
    if (frame_active) begin
      release_bank(frame_bank);
      if (frame_record >= 0) record_state[frame_record] = RECORD_DISCARDED;
    end
    frame_active = 1'b0;
  end

  always @(posedge fe_rst_n) fe_edges_since_fe_release = 0;

  always @(negedge axi_rst_n) begin
    model_enable = 1'b0;
    enable_change_cycle = cycle;
    model_irq_status = 3'b000;
    model_irq_enable = 3'b000;
  end

  // SAMPLE SOURCE
  int source_queue[$];
  int source_record = -1;   // record of the sample driven now
  int source_index = -1;
  int source_active = -1;
  int source_next = 0;
  int source_gap = 0;
  int source_remaining = -1;   // samples left before the active record is cut, -1 for its full length
  bit source_idle_start_noise = 1'b0;
  int unsigned source_random = 32'h1234_5679;

  function automatic int unsigned source_draw();
    source_random = scramble(source_random);
    return source_random;
  endfunction

  task automatic source_step();
    logic [31:0] junk;

    junk = source_draw();
    smp_valid = 1'b0;
    smp_start = 1'b0;
    smp_data = junk;
    source_record = -1;
    source_index = -1;

    if (source_active < 0 && source_queue.size() > 0) begin
      source_active = source_queue.pop_front();
      source_next = 0;
      source_gap = record_gap[source_active];
    end
    if (source_active < 0) return;

    if (source_gap > 0) begin
      source_gap = source_gap - 1;
      return;
    end
    if (record_phantom[source_active] == source_next) begin
      record_phantom[source_active] = -1;
      smp_start = 1'b1;
      return;
    end
    if (source_next > 0 && record_holes[source_active] > 0 &&
        (source_draw() % 100) < record_holes[source_active]) begin
      if (source_idle_start_noise) smp_start = junk[0];
      return;
    end

    smp_valid = 1'b1;
    smp_start = (source_next == 0) && record_start_flag[source_active];
    if (record_set[source_active] >= 0) smp_data = sample_memory[record_set[source_active]][source_next];
    source_record = source_active;
    source_index = source_next;
    source_next = source_next + 1;
    if (source_remaining > 0) source_remaining = source_remaining - 1;
    if (source_next == record_length[source_active] || source_remaining == 0) begin
      source_remaining = -1;
      record_sent[source_active] = 1'b1;
      source_active = -1;
    end
  endtask

  initial begin
    forever begin
      @(negedge fe_clk);
      source_step();
    end
  end

  always @(posedge fe_clk) begin
    if (fe_edges_since_core_release < 1000) fe_edges_since_core_release = fe_edges_since_core_release + 1;
    if (fe_edges_since_fe_release < 1000) fe_edges_since_fe_release = fe_edges_since_fe_release + 1;
    if (smp_valid) sample_taken(source_record, source_index, smp_start);
  end

  // Ends the active record after a number of further samples. Called just after a rising
  // edge of fe_clk, so the next sample driven is taken at the first edge from now.
  function automatic void cut_source(input int samples);
    if (source_active < 0 || record_holes[source_active] != 0) fail("bench sequence: no plain record to cut");
    source_remaining = samples;
  endfunction

  function automatic int send_block(input int set, input int gap = 0, input int holes = 0,
                                    input int length = BLOCK_SAMPLES, input int phantom = -1);
    int r;

    r = new_record(set, length, gap, holes, phantom, 1'b1);
    source_queue.push_back(r);
    return r;
  endfunction

  // DECODER STAND-IN
  int  ready_mode = 0;          // 0 always ready, 1 toggling, 2 random
  int  ready_percent = 100;
  int  prior_percent [5] = '{100, 100, 100, 100, 100};   // by pass
  int  pause_word [5] = '{-1, -1, -1, -1, -1};           // prior word before which the decoder pauses
  int  pause_cycles [5] = '{0, 0, 0, 0, 0};
  int  turnaround_min = 4;
  int  turnaround_max = 4;
  bit  junk_priors = 1'b0;      // offer priors whenever none are expected
  bit  hold_extrinsic = 1'b0;   // keep dec_extrinsic_ready low
  int  long_turnaround_order = -1;
  int  long_turnaround_pass = -1;
  int  long_turnaround_cycles = 0;
  int unsigned decoder_random = 32'h0bad_cafe;

  int  decoder_record = -1;
  int  decoder_pass = 0;
  int  extrinsic_count = 0;
  int  prior_phase = PRIOR_IDLE;
  int  prior_count = 0;
  int  turnaround_left = 0;
  int  pause_left = 0;
  bit  pause_taken = 1'b0;
  bit  prior_holding = 1'b0;
  int  pass_start_cycle = 0;
  int  ready_from_cycle = 0;   // first cycle in which dec_prior_ready must be high
  bit  held_valid = 1'b0;
  logic [31:0] held_data = 32'h0;
  int  attempt_left = 0;
  int  blocks_started = 0;
  int  blocks_finished = 0;
  real idle_from_ns = 0.0;
  real idle_to_ns = 0.0;

  function automatic int unsigned decoder_draw();
    decoder_random = scramble(decoder_random);
    return decoder_random;
  endfunction

  function automatic void decoder_reset();
    if (decoder_record >= 0) record_state[decoder_record] = RECORD_ABORTED;
    decoder_record = -1;
    decoder_pass = 0;
    extrinsic_count = 0;
    prior_phase = PRIOR_IDLE;
    prior_count = 0;
    turnaround_left = 0;
    pause_left = 0;
    prior_holding = 1'b0;
    held_valid = 1'b0;
    attempt_left = 64;
  endfunction

  function automatic int choose_turnaround();
    int span;

    span = turnaround_max - turnaround_min + 1;
    if (span <= 1) return turnaround_min;
    return turnaround_min + int'(decoder_draw() % span);
  endfunction

  function automatic void pass_finished(input int at_cycle);
    int  r;
    int  bound;
    int  feedback_sum;
    real at_ns;

    r = decoder_record;
    at_ns = $realtime + period_ns / 2.0;
    record_pass_to_ns[r][decoder_pass] = at_ns;
    if (decoder_pass > 0) begin
      if (prior_count != WORDS) fail($sformatf("pass %0d ended after only %0d priors", decoder_pass, prior_count));
      record_pass_cycles[r][decoder_pass] = at_cycle - pass_start_cycle + 1;
      if (record_pass_cycles[r][decoder_pass] > epoch_feedback_max) epoch_feedback_max = record_pass_cycles[r][decoder_pass];
    end else begin
      record_pass_cycles[r][0] = at_cycle - pass_start_cycle + 1;
      if (record_pass_cycles[r][0] > epoch_pass0_bound_max) epoch_pass0_bound_max = record_pass_cycles[r][0];
    end

    if (decoder_pass < 4) begin
      decoder_pass = decoder_pass + 1;
      extrinsic_count = 0;
      prior_count = 0;
      prior_phase = PRIOR_TURNAROUND;
      ready_from_cycle = at_cycle + 2;
      pause_taken = 1'b0;
      turnaround_left = choose_turnaround();
      if (record_order[r] == long_turnaround_order && decoder_pass - 1 == long_turnaround_pass) begin
        turnaround_left = long_turnaround_cycles;
        idle_from_ns = at_ns + 16.0 * period_ns;
        idle_to_ns = at_ns + real'(long_turnaround_cycles - 4) * period_ns;
      end
      return;
    end

    bound = 0;
    feedback_sum = 0;
    for (int p = 0; p < 5; p++) bound = bound + record_pass_cycles[r][p];
    for (int p = 1; p < 5; p++) feedback_sum = feedback_sum + record_pass_cycles[r][p];
    epoch_last_block_bound = bound;
    epoch_last_feedback_sum = feedback_sum;
    epoch_blocks = epoch_blocks + 1;

    irq_must_stay_low = 1'b0;
    record_state[r] = RECORD_FINISHED;
    if (record_bank[r] >= 0) release_bank(record_bank[r]);
    if (at_cycle - last_claim_cycle < GUARD) fail("bench timing: a bank release is too close to a bank claim");
    last_release_cycle = at_cycle;
    last_block_end_cycle = at_cycle;
    model_blocks = model_blocks + 1;
    model_irq_status = model_irq_status | IRQ_DONE;
    blocks_finished = blocks_finished + 1;
    decoder_record = -1;
    decoder_pass = 0;
    extrinsic_count = 0;
  endfunction

  function automatic void extrinsic_accepted(input logic [31:0] data, input int at_cycle);
    int r;
    logic [31:0] expected;

    progress_cycle = cycle;
    if (decoder_record < 0) begin
      if (processing_queue.size() == 0) begin
        fail($sformatf("extrinsic word 0x%08x accepted with no block to process", data));
        return;
      end
      r = processing_queue.pop_front();
      decoder_record = r;
      decoder_pass = 0;
      extrinsic_count = 0;
      record_state[r] = RECORD_RUNNING;
      record_order[r] = blocks_started;
      blocks_started = blocks_started + 1;
      if (record_bank[r] >= 0) bank_state[record_bank[r]] = BANK_PROCESSING;
      // Pass 0 cannot start before its last sample arrives, nor before the block ahead of it ends.
      pass_start_cycle = record_last_cycle[r] + 1;
      if (last_block_end_cycle > pass_start_cycle) pass_start_cycle = last_block_end_cycle;
      if (core_release_cycle + 1 > pass_start_cycle) pass_start_cycle = core_release_cycle + 1;
    end
    r = decoder_record;

    if (decoder_pass > 0 && prior_count == 0) begin
      fail($sformatf("extrinsic word of pass %0d accepted before its first prior", decoder_pass));
    end
    if (record_set[r] < 0) begin
      fail("extrinsic word of a block that has no vectors");
    end else begin
      expected = extrinsic_memory[record_set[r]][decoder_pass * WORDS + extrinsic_count];
      words_checked = words_checked + 1;
      if (data !== expected) begin
        mismatches = mismatches + 1;
        record_mismatches[r][decoder_pass] = record_mismatches[r][decoder_pass] + 1;
        if (mismatches <= 6) begin
          fail($sformatf("block_%02d pass %0d word %0d: got 0x%08x, expected 0x%08x",
                         record_set[r], decoder_pass, extrinsic_count, data, expected));
        end else begin
          failures = failures + 1;
        end
      end
    end
    extrinsic_count = extrinsic_count + 1;
    if (extrinsic_count == WORDS) pass_finished(at_cycle);
  endfunction

  function automatic void prior_step();
    bit          offer;
    bit          expected;
    logic [31:0] data;

    offer = 1'b0;
    expected = 1'b0;
    data = decoder_draw();

    // dec_prior_ready rises in the third cycle after a pass ends, stays high until word 511
    // moves, and may dip once only before word 511.
    if (prior_phase == PRIOR_IDLE && dec_prior_ready) begin
      fail($sformatf("dec_prior_ready high while no priors are expected (pass %0d, %0d priors)", decoder_pass, prior_count));
    end
    if (prior_phase != PRIOR_IDLE && cycle < ready_from_cycle && dec_prior_ready) begin
      fail("dec_prior_ready high before the third cycle after the pass ended");
    end
    if (prior_phase != PRIOR_IDLE && cycle >= ready_from_cycle && prior_count < WORDS - 1 && !dec_prior_ready) begin
      fail($sformatf("dec_prior_ready low in pass %0d after %0d priors", decoder_pass, prior_count));
    end

    if (prior_phase == PRIOR_TURNAROUND) begin
      if (turnaround_left > 0) begin
        turnaround_left = turnaround_left - 1;
      end else begin
        prior_phase = PRIOR_SENDING;
      end
    end

    if (prior_phase == PRIOR_SENDING) begin
      if (prior_holding) begin
        offer = 1'b1;
      end else if (pause_left > 0) begin
        pause_left = pause_left - 1;
      end else if (prior_count == pause_word[decoder_pass] && !pause_taken) begin
        pause_left = pause_cycles[decoder_pass];
        pause_taken = 1'b1;
      end else if ((decoder_draw() % 100) < prior_percent[decoder_pass]) begin
        offer = 1'b1;
      end
      if (offer) begin
        expected = 1'b1;
        data = prior_memory[record_set[decoder_record]][(decoder_pass - 1) * WORDS + prior_count];
      end
    end else if (prior_phase == PRIOR_IDLE && (junk_priors || attempt_left > 0)) begin
      offer = 1'b1;
    end

    dec_prior_valid = offer;
    dec_prior_data = data;
    prior_holding = offer && expected && !dec_prior_ready;

    if (offer && dec_prior_ready) begin
      progress_cycle = cycle;
      if (!expected) begin
        fail($sformatf("prior word accepted while none is expected (pass %0d, phase %0d)", decoder_pass, prior_phase));
      end else begin
        if (prior_count == 0) begin
          pass_start_cycle = cycle + 1;
          record_pass_from_ns[decoder_record][decoder_pass] = $realtime + period_ns / 2.0;
        end
        prior_count = prior_count + 1;
        if (prior_count == WORDS) prior_phase = PRIOR_IDLE;
      end
    end
  endfunction

  function automatic void decoder_step();
    bit          valid;
    logic [31:0] data;
    bit          ready;

    valid = dec_extrinsic_valid;
    data = dec_extrinsic_data;

    if (!rst_n) begin
      if (cycle > 8) begin
        if (valid) fail("dec_extrinsic_valid high during the core reset");
        if (dec_prior_ready) fail("dec_prior_ready high during the core reset");
      end
      dec_extrinsic_ready = 1'b1;
      dec_prior_valid = 1'b1;
      dec_prior_data = decoder_draw();
      held_valid = 1'b0;
      return;
    end

    if (held_valid && (!valid || data !== held_data)) begin
      fail("extrinsic word withdrawn or changed before it was accepted");
    end

    prior_step();

    case (ready_mode)
      1: ready = !dec_extrinsic_ready;
      2: ready = (decoder_draw() % 100) < ready_percent;
      default: ready = 1'b1;
    endcase
    if (hold_extrinsic) ready = 1'b0;
    if (attempt_left > 0) begin
      ready = 1'b1;
      attempt_left = attempt_left - 1;
    end
    dec_extrinsic_ready = ready;
    held_valid = valid && !ready;
    held_data = data;
    if (valid && ready) extrinsic_accepted(data, cycle + 1);
  endfunction

  always @(negedge clk) decoder_step();

  // AXI4-LITE MASTER
  // One process runs every access, so that its code is built once. Callers post a request
  // and wait for its number to be served.
  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_READ  = 1;

  bit          axi_busy = 1'b0;
  real         address_accept_ns = 0.0;   // edge that accepted the last address
  int          request_number = 0;
  int          served_number = 0;
  int          request_kind = ACCESS_READ;
  logic [11:0] request_address = 12'h0;
  logic [31:0] request_data = 32'h0;
  logic [3:0]  request_strobe = 4'h0;
  logic [1:0]  request_response = OKAY;   // expected response
  bit          request_compare = 1'b0;
  logic [31:0] request_expected = 32'h0;
  logic [31:0] request_mask = 32'h0;
  string       request_label = "";
  logic [31:0] reply_data = 32'h0;
  logic [1:0]  reply_response = OKAY;

  function automatic void axi_drop();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endfunction

  // Runs from a falling edge of axi_clk with the request already driven.
  task automatic axi_write_finish(input logic [11:0] address, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_take;
    bit data_take;
    bit response_take;
    logic [1:0] response_seen;
    int waited;

    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    response = ABORTED;
    forever begin
      address_take = s_axi_awvalid && s_axi_awready;
      data_take = s_axi_wvalid && s_axi_wready;
      response_take = s_axi_bready && s_axi_bvalid;
      response_seen = s_axi_bresp;
      if ((address_done && s_axi_awready) || (data_done && s_axi_wready)) begin
        fail($sformatf("write to 0x%03x: a ready is high while the write is open", address));
      end
      if (response_take && !(address_done && data_done)) begin
        fail($sformatf("write response to 0x%03x before its address and data were accepted", address));
      end
      @(negedge axi_clk);
      if (!axi_rst_n) begin
        axi_drop();
        break;
      end
      if (address_take) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
        address_accept_ns = $realtime - axi_period_ns() / 2.0;
      end
      if (data_take) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (response_take) begin
        s_axi_bready = 1'b0;
        response = response_seen;
        break;
      end
      waited = waited + 1;
      if (waited > 64) begin
        fail($sformatf("write to 0x%03x not answered", address));
        axi_drop();
        break;
      end
    end
    progress_cycle = cycle;
  endtask

  task automatic axi_read_finish(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit address_take;
    bit data_take;
    logic [31:0] data_seen;
    logic [1:0] response_seen;
    int waited;

    address_done = 1'b0;
    waited = 0;
    response = ABORTED;
    data = 32'h0;
    forever begin
      address_take = s_axi_arvalid && s_axi_arready;
      data_take = s_axi_rready && s_axi_rvalid;
      data_seen = s_axi_rdata;
      response_seen = s_axi_rresp;
      if (address_done && s_axi_arready) fail($sformatf("read of 0x%03x: arready high while the read is open", address));
      if (data_take && !address_done) fail($sformatf("read data from 0x%03x before its address was accepted", address));
      @(negedge axi_clk);
      if (!axi_rst_n) begin
        axi_drop();
        break;
      end
      if (address_take) begin
        address_done = 1'b1;
        s_axi_arvalid = 1'b0;
        address_accept_ns = $realtime - axi_period_ns() / 2.0;
      end
      if (data_take) begin
        s_axi_rready = 1'b0;
        data = data_seen;
        response = response_seen;
        break;
      end
      waited = waited + 1;
      if (waited > 64) begin
        fail($sformatf("read of 0x%03x not answered", address));
        axi_drop();
        break;
      end
    end
    progress_cycle = cycle;
  endtask

  function automatic void access_checks();
    string what;

    what = (request_kind == ACCESS_WRITE) ? $sformatf("write of 0x%08x to", request_data) : "read of";
    if (reply_response != request_response) begin
      fail($sformatf("%s 0x%03x %s got response %0d, expected %0d", what, request_address, request_label,
                     reply_response, request_response));
    end
    if (request_compare && (reply_data & request_mask) !== (request_expected & request_mask)) begin
      fail($sformatf("register 0x%03x %s reads 0x%08x, expected 0x%08x under mask 0x%08x", request_address,
                     request_label, reply_data, request_expected, request_mask));
    end

    if (reply_response == OKAY && request_kind == ACCESS_WRITE && request_strobe[0]) begin
      if (request_address == CTRL_ADDRESS) begin
        if (model_enable != request_data[0]) enable_change_cycle = cycle;
        model_enable = request_data[0];
      end
      if (request_address == IRQ_ENABLE_ADDRESS) model_irq_enable = request_data[2:0];
      if (request_address == IRQ_STATUS_ADDRESS) model_irq_status = model_irq_status & ~request_data[2:0];
      if (request_address == COMMAND_ADDRESS && request_data[0]) commit_cycle = cycle;
    end
  endfunction

  initial begin
    forever begin
      @(negedge axi_clk);
      if (served_number != request_number && axi_rst_n) begin
        if (request_kind == ACCESS_WRITE) begin
          s_axi_awaddr = request_address;
          s_axi_awvalid = 1'b1;
          s_axi_wdata = request_data;
          s_axi_wstrb = request_strobe;
          s_axi_wvalid = 1'b1;
          s_axi_bready = 1'b1;
          reply_data = 32'h0;
          axi_write_finish(request_address, reply_response);
        end else begin
          s_axi_araddr = request_address;
          s_axi_arvalid = 1'b1;
          s_axi_rready = 1'b1;
          axi_read_finish(request_address, reply_data, reply_response);
        end
        access_checks();
        served_number = request_number;
      end
    end
  end

  task automatic axi_access(input int kind, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input logic [1:0] response, input bit compare, input logic [31:0] expected,
                            input logic [31:0] mask, input string label);
    while (axi_busy) @(negedge axi_clk);
    axi_busy = 1'b1;
    request_kind = kind;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_response = response;
    request_compare = compare;
    request_expected = expected;
    request_mask = mask;
    request_label = label;
    request_number = request_number + 1;
    wait (served_number == request_number);
    axi_busy = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    axi_access(ACCESS_WRITE, address, data, strobe, OKAY, 1'b0, 32'h0, 32'h0, "");
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    axi_access(ACCESS_READ, address, 32'h0, 4'h0, OKAY, 1'b0, 32'h0, 32'h0, "");
    data = reply_data;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF, input string label = "");
    axi_access(ACCESS_READ, address, 32'h0, 4'h0, OKAY, 1'b1, expected, mask, label);
  endtask

  task automatic expect_write_response(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    axi_access(ACCESS_WRITE, address, data, 4'hF, expected, 1'b0, 32'h0, 32'h0, "");
  endtask

  // REGISTER STEPS
  // A list of accesses run from one place, each with its expected response and value.
  bit          step_write   [$];
  logic [11:0] step_address [$];
  logic [31:0] step_data    [$];
  logic [3:0]  step_strobe  [$];
  logic [1:0]  step_response[$];

  function automatic void write_step(input logic [11:0] address, input logic [31:0] data,
                                     input logic [3:0] strobe = 4'hF, input logic [1:0] response = OKAY);
    step_write.push_back(1'b1);
    step_address.push_back(address);
    step_data.push_back(data);
    step_strobe.push_back(strobe);
    step_response.push_back(response);
  endfunction

  function automatic void read_step(input logic [11:0] address, input logic [31:0] expected,
                                    input logic [1:0] response = OKAY);
    step_write.push_back(1'b0);
    step_address.push_back(address);
    step_data.push_back(expected);
    step_strobe.push_back(4'h0);
    step_response.push_back(response);
  endfunction

  task automatic run_steps();
    for (int i = 0; i < step_write.size(); i++) begin
      if (step_write[i]) begin
        axi_access(ACCESS_WRITE, step_address[i], step_data[i], step_strobe[i], step_response[i], 1'b0, 32'h0, 32'h0,
                   $sformatf("(step %0d)", i));
      end else begin
        axi_access(ACCESS_READ, step_address[i], 32'h0, 4'h0, step_response[i], 1'b1, step_data[i], 32'hFFFF_FFFF,
                   $sformatf("(step %0d)", i));
      end
    end
    step_write.delete();
    step_address.delete();
    step_data.delete();
    step_strobe.delete();
    step_response.delete();
  endtask

  // SOFTWARE SEQUENCES
  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Configuration sequences run in their own process, for the same reason as the AXI
  // accesses.
  localparam int SOFTWARE_COMMIT      = 0;   // COMMAND.COMMIT, then wait until the core takes it
  localparam int SOFTWARE_COMMIT_SET  = 1;   // write a set's configuration and commit it
  localparam int SOFTWARE_PREPARE_SET = 2;   // the same, unless the core already holds it

  int software_request = 0;
  int software_served = 0;
  int software_kind = SOFTWARE_COMMIT;
  int software_set = 0;

  initial begin
    logic [31:0] status;
    bit          same;
    bit          write_set;

    forever begin
      wait (software_request != software_served);
      write_set = 1'b0;
      if (software_kind == SOFTWARE_COMMIT_SET) write_set = 1'b1;
      if (software_kind == SOFTWARE_PREPARE_SET) begin
        need_vectors(software_set);
        same = core_config_known;
        for (int i = 0; i < 4; i++) if (core_config[i] !== config_memory[software_set][i]) same = 1'b0;
        write_set = !same;
      end
      if (write_set) begin
        write_register(PATTERN_LO_ADDRESS, config_memory[software_set][0]);
        write_register(PATTERN_HI_ADDRESS, config_memory[software_set][1]);
        write_register(PRIOR_WEIGHT_ADDRESS, config_memory[software_set][2]);
        write_register(LLR_SCALE_ADDRESS, config_memory[software_set][3]);
      end
      if (write_set || software_kind == SOFTWARE_COMMIT) begin
        write_register(COMMAND_ADDRESS, COMMIT);
        status = 32'h200;
        for (int i = 0; i < 100 && status[9]; i++) read_register(STATUS_ADDRESS, status);
        if (status[9]) fail("STATUS.COMMIT_PENDING stays set");
        repeat (GUARD + 8) @(negedge clk);
      end
      if (write_set) begin
        for (int i = 0; i < 4; i++) core_config[i] = config_memory[software_set][i];
        core_config_known = 1'b1;
      end
      software_served = software_request;
    end
  end

  task automatic software(input int kind, input int set);
    software_kind = kind;
    software_set = set;
    software_request = software_request + 1;
    wait (software_served == software_request);
  endtask

  task automatic commit();
    software(SOFTWARE_COMMIT, 0);
  endtask

  task automatic commit_vectors(input int set);
    software(SOFTWARE_COMMIT_SET, set);
  endtask

  // Call only once the previous start flag has been taken.
  task automatic prepare_vectors(input int set);
    software(SOFTWARE_PREPARE_SET, set);
  endtask

  task automatic set_enable(input bit enable);
    write_register(CTRL_ADDRESS, {31'h0, enable});
    wait_clk(GUARD + 8);
  endtask

  task automatic wait_started(input int r);
    wait (record_started[r]);
    wait_clk(GUARD + 8);
  endtask

  task automatic wait_finished(input int count);
    wait (blocks_finished >= count);
    wait_clk(8);
  endtask

  task automatic start_up();
    repeat (6) @(posedge fe_clk);
    #(1.5);
    fe_rst_n = 1'b1;
    @(posedge clk);
    #(1.5);
    rst_n = 1'b1;
    @(posedge axi_clk);
    #(1.5);
    axi_rst_n = 1'b1;
    wait_clk(GUARD + 8);
  endtask

  task automatic check_statistics();
    logic [31:0] pass_register;
    logic [31:0] block_register;
    int upper;

    if (!statistics_valid || epoch_blocks == 0) return;
    read_register(PASS_CYCLES_ADDRESS, pass_register);
    read_register(BLOCK_CYCLES_ADDRESS, block_register);
    upper = (epoch_pass0_bound_max > epoch_feedback_max) ? epoch_pass0_bound_max : epoch_feedback_max;
    if (pass_register[15:0] < epoch_feedback_max || pass_register[15:0] > upper) begin
      fail($sformatf("PASS_CYCLES %0d outside %0d to %0d seen at the pins", pass_register[15:0], epoch_feedback_max, upper));
    end
    if (block_register[15:0] < epoch_last_feedback_sum + WORDS || block_register[15:0] > epoch_last_block_bound) begin
      fail($sformatf("BLOCK_CYCLES %0d outside %0d to %0d seen at the pins", block_register[15:0],
                     epoch_last_feedback_sum + WORDS, epoch_last_block_bound));
    end
    if (pass_register[31:16] != 0 || block_register[31:16] != 0) fail("unused bits of PASS_CYCLES or BLOCK_CYCLES set");
  endtask

  task automatic final_checks();
    logic [31:0] data;

    wait_clk(64);
    if (decoder_record >= 0) fail($sformatf("block_%02d stopped in pass %0d", record_set[decoder_record], decoder_pass));
    for (int r = 0; r < record_count; r++) begin
      if (record_state[r] == RECORD_COMPLETE || record_state[r] == RECORD_RUNNING) begin
        fail($sformatf("record %0d (block_%02d) was received but never finished", r, record_set[r]));
      end
      if (!record_sent[r]) fail($sformatf("record %0d was never sent", r));
    end

    for (int r = 0; r < record_count; r++) begin
      for (int p = 0; p < 5; p++) begin
        if (record_mismatches[r][p] > 0) begin
          $display("BENCH FAIL block_%02d pass %0d: %0d of %0d words differ", record_set[r], p, record_mismatches[r][p], WORDS);
        end
      end
    end

    for (int r = 0; r < record_count; r++) begin
      if (record_state[r] == RECORD_FINISHED) begin
        $display("block_%02d pass cycles %0d %0d %0d %0d %0d", record_set[r], record_pass_cycles[r][0], record_pass_cycles[r][1],
                 record_pass_cycles[r][2], record_pass_cycles[r][3], record_pass_cycles[r][4]);
      end
    end
    $display("records %0d, blocks finished %0d, dropped %0d, truncated %0d, words checked %0d, words differing %0d",
             record_count, blocks_finished, model_dropped, model_truncated, words_checked, mismatches);

    expect_register(BLOCKS_ADDRESS, model_blocks & 32'hFFFF, 32'hFFFF_FFFF, "BLOCKS");
    expect_register(DROPPED_ADDRESS, model_dropped & 32'hFFFF, 32'hFFFF_FFFF, "DROPPED");
    expect_register(TRUNCATED_ADDRESS, model_truncated & 32'hFFFF, 32'hFFFF_FFFF, "TRUNCATED");
    expect_register(IRQ_STATUS_ADDRESS, {29'h0, model_irq_status}, 32'hFFFF_FFFF, "IRQ_STATUS");
    read_register(IRQ_STATUS_ADDRESS, data);
    @(negedge axi_clk);
    if (irq !== |(data[2:0] & model_irq_enable)) fail($sformatf("irq is %0b with IRQ_STATUS 0x%0x and IRQ_ENABLE 0x%0x", irq, data, model_irq_enable));
    check_statistics();
  endtask

  // WATCHDOG
  function automatic string bench_state();
    string states;

    states = "";
    for (int r = 0; r < record_count; r++) states = {states, $sformatf(" %0d", record_state[r])};
    return {$sformatf("block_%02d pass %0d, %0d extrinsic and %0d prior words, prior phase %0d, %0d blocks queued, %0d finished",
                      (decoder_record >= 0) ? record_set[decoder_record] : -1, decoder_pass, extrinsic_count, prior_count,
                      prior_phase, processing_queue.size(), blocks_finished),
            $sformatf(", banks %0d %0d, records%s", bank_state[0], bank_state[1], states)};
  endfunction

  real time_limit_ns = 1500000.0;

  initial begin
    forever begin
      @(negedge clk);
      if (rst_n && cycle - progress_cycle > STALL_LIMIT) begin
        fail($sformatf("watchdog: nothing moved for %0d cycles (%s)", STALL_LIMIT, bench_state()));
        finish_run();
      end
      if ($realtime > time_limit_ns) begin
        fail($sformatf("watchdog: run time limit reached (%s)", bench_state()));
        finish_run();
      end
    end
  end

  // IRQ WATCH
  // irq follows the modelled status and enable bits, allowing for the few cycles that an
  // event takes to cross from the core.
  int irq_disagree = 0;

  always @(negedge axi_clk) begin
    if (axi_rst_n && irq !== |(model_irq_status & model_irq_enable)) begin
      irq_disagree = irq_disagree + 1;
      if (irq_disagree == 16) fail($sformatf("irq stays %0b against IRQ_STATUS 0x%0x and IRQ_ENABLE 0x%0x expected",
                                             irq, model_irq_status, model_irq_enable));
    end else begin
      irq_disagree = 0;
    end
    if (irq_must_stay_low && irq) begin
      fail("irq raised by an aborted block");
      irq_must_stay_low = 1'b0;
    end
    if (!axi_rst_n && cycle > 8) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready) fail("AXI ready high during axi_rst_n");
      if (s_axi_bvalid || s_axi_rvalid) fail("AXI response valid during axi_rst_n");
      if (irq) fail("irq high during axi_rst_n");
    end
  end

  // RUNS
  // Each run starts from its own process, so that the runs build as separate functions.
  // +test may name several runs, separated by commas, and they then follow each other in
  // one simulation.
  bit    run_ready = 1'b0;
  bit    run_done = 1'b0;
  int    run_known = 0;
  int    run_turn = 0;
  string run_names [$];

  function automatic void split_test_name();
    int from;

    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        run_names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  function automatic int run_position(input string name);
    for (int i = 0; i < run_names.size(); i++) begin
      if (run_names[i] == name) return i;
    end
    return -1;
  endfunction

  `include "wexford_dmd_tb_runs.svh"

  `define RUN(NAME, TASK) \
    initial begin \
      int position; \
      wait (run_ready); \
      position = run_position(NAME); \
      if (position >= 0) begin \
        run_known = run_known + 1; \
        wait (run_turn == position); \
        TASK(); \
        run_turn = run_turn + 1; \
        if (run_turn == run_names.size()) run_done = 1'b1; \
      end \
    end

  `RUN("workload", run_workload)
  `RUN("ready_toggle", run_ready_toggle)
  `RUN("ready_random", run_ready_random)
  `RUN("rate20_drop", run_rate20_drop)
  `RUN("reset_core", run_reset_core)
  `RUN("reset_fe", run_reset_fe)
  `RUN("reset_axi", run_reset_axi)
  `RUN("config", run_config)
  `RUN("misplaced_start", run_misplaced_start)
  `RUN("weak_channels", run_weak_channels)
  `RUN("fe_reset_last", run_fe_reset_last)
  `RUN("fe_reset_claim", run_fe_reset_claim)
  `RUN("fe_reset_truncate", run_fe_reset_truncate)

  `undef RUN

  initial begin
    wait (run_ready);
    #(1.0);
    if (run_known != run_names.size()) begin
      fail($sformatf("unknown test in %s", test_name));
      run_done = 1'b1;
    end
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.82;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    split_test_name();

    load_vectors();
    start_up();
    run_ready = 1'b1;
    wait (run_done);
    final_checks();
    finish_run();
  end

endmodule
