// Sample FIFOs, block framing, preamble sums and the two sample banks.
module sample_ingest (
  // FRONT END
  input  logic        fe_clk,
  input  logic        fe_rst_n,          // raw pin
  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic [31:0] smp_data,
  // CORE
  input  logic        clk,
  input  logic        rst_n,             // raw pin
  input  logic        core_rst_n,        // rst_n after its synchronizer
  input  logic        scan_mode,
  input  logic        ctrl_enable,       // CTRL.ENABLE, axi_clk register read as a related clock
  input  logic [63:0] core_pattern,      // core's committed configuration
  input  logic [19:0] core_prior_weight,
  input  logic [4:0]  core_llr_scale,
  // SAMPLE WRITES, FILLING BANK
  output logic        wr_en,             // one word for each channel
  output logic        wr_bank,
  output logic [9:0]  wr_index,          // half in bit 9, macro address below
  output logic [31:0] wr_data_r,
  output logic [31:0] wr_data_l,
  // BANK HAND-OVER
  output logic        ready_valid,       // a complete bank waits, the older one if two
  output logic        ready_bank,
  input  logic        take,              // pulse: the sequencer starts pass 0 on ready_bank
  input  logic        release_bank,      // pulse: pass 4 of the processing bank has ended
  input  logic        proc_bank,         // bank in processing, selects the outputs below
  output logic [3:0]  bank_state,        // {bank 1, bank 0}: 0 free, 1 filling, 2 complete, 3 processing
  // PROCESSING BANK'S BLOCK COPY
  output logic [1:0]  bank_pattern_tail, // pattern bits {63, 62}
  output logic [19:0] bank_prior_weight,
  output logic [4:0]  bank_llr_scale,
  output logic signed [21:0] bank_sum_c_r,
  output logic [19:0] bank_sum_p_r,
  output logic [21:0] bank_sum_r_r,
  output logic signed [21:0] bank_sum_c_l,
  output logic [19:0] bank_sum_p_l,
  output logic [21:0] bank_sum_r_l,
  // EVENTS
  output logic        event_dropped,     // pulse
  output logic        event_truncated    // pulse
);

  localparam logic [1:0] BANK_FREE       = 2'd0;
  localparam logic [1:0] BANK_FILLING    = 2'd1;
  localparam logic [1:0] BANK_COMPLETE   = 2'd2;
  localparam logic [1:0] BANK_PROCESSING = 2'd3;

  localparam logic [1:0] FRAME_WAIT     = 2'd0;
  localparam logic [1:0] FRAME_PREAMBLE = 2'd1;
  localparam logic [1:0] FRAME_FILL     = 2'd2;

  // RESETS
  // fe_rst_n never clears a FIFO pointer. The write side marks each sample
  // with its own reset state, and the core side drains the FIFOs and clears
  // the framing at clk edges only, through a synchronized level. A block's
  // last write and its complete state therefore always land together.
  logic fifo_rst_n;
  logic write_rst_n;
  logic sample_open;                     // samples are taken
  logic fe_reset_n;                      // fe_rst_n after its clk synchronizer
  logic framing_run;

  assign fifo_rst_n = rst_n & fe_rst_n;

  reset_sync u_write_reset (
    .clk       (fe_clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (write_rst_n)
  );

  reset_sync u_sample_open (
    .clk       (fe_clk),
    .rst_in_n  (fifo_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (sample_open)
  );

  reset_sync u_fe_reset (
    .clk       (clk),
    .rst_in_n  (fe_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fe_reset_n)
  );

  // The level is taken from the reset synchronizer rather than the pin, so a
  // pulse shorter than a clock period still reaches the framing.
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_framing_run (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (fe_reset_n),
    .q     (framing_run)
  );

  // SAMPLE FIFOS
  logic        push;
  logic        full_r;
  logic        full_l;
  logic        pop;
  logic        empty_r;
  logic        empty_l;
  logic [16:0] head_r;                   // {start flag, sample}
  logic [16:0] head_l;                   // {taken in reset when 0, sample}

  // Both FIFOs take a sample only when neither is full, to stay in step.
  assign push = smp_valid & ~full_r & ~full_l;

  sample_fifo u_fifo_r (
    .wr_clk   (fe_clk),
    .wr_rst_n (write_rst_n),
    .wr_en    (push),
    .wr_data  ({smp_start, smp_data[31:16]}),
    .full     (full_r),
    .rd_clk   (clk),
    .rd_rst_n (core_rst_n),
    .rd_en    (pop),
    .rd_data  (head_r),
    .empty    (empty_r)
  );

  sample_fifo u_fifo_l (
    .wr_clk   (fe_clk),
    .wr_rst_n (write_rst_n),
    .wr_en    (push),
    .wr_data  ({sample_open, smp_data[15:0]}),
    .full     (full_l),
    .rd_clk   (clk),
    .rd_rst_n (core_rst_n),
    .rd_en    (pop),
    .rd_data  (head_l),
    .empty    (empty_l)
  );

  // COMMON POP
  // The write pointers reach clk through separate synchronizers and may
  // arrive a cycle apart, so a pair leaves only when both heads are there.
  assign pop = ~empty_r & ~empty_l;

  logic        in_valid;
  logic        in_open;
  logic        in_start;
  logic [15:0] in_r;                     // {I, Q}
  logic [15:0] in_l;
  logic        in_take;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      in_open  <= head_l[16];
      in_start <= head_r[16];
      in_r     <= head_r[15:0];
      in_l     <= head_l[15:0];
    end
  end

  // While the front end is in reset the FIFOs drain and their words are
  // dropped, as are words written during the reset.
  assign in_take = in_valid & in_open & framing_run;

  // FRAMING DECODE
  logic [1:0]  frame_state;
  logic [10:0] frame_count;              // preamble bit, then codeword bit
  logic        fill_bank;
  logic [1:0][1:0] bank_stored;          // free, complete or processing
  logic        claim_ok;
  logic        claim_bank;
  logic        start_block;
  logic        truncate;
  logic        preamble_word;
  logic        claim_attempt;
  logic        claim;
  logic        drop;
  logic        fill_word;
  logic        hold_word;
  logic        write_word;
  logic        complete;

  assign claim_ok   = (bank_stored[0] == BANK_FREE) | (bank_stored[1] == BANK_FREE);
  assign claim_bank = (bank_stored[0] != BANK_FREE);

  assign start_block   = in_take & in_start & ctrl_enable;
  assign truncate      = in_take & in_start & (frame_state != FRAME_WAIT);
  assign preamble_word = start_block | (in_take & ~in_start & (frame_state == FRAME_PREAMBLE) & ~frame_count[6]);
  assign claim_attempt = in_take & ~in_start & (frame_state == FRAME_PREAMBLE) & frame_count[6];
  assign claim         = claim_attempt & claim_ok;
  assign drop          = claim_attempt & ~claim_ok;
  assign fill_word     = in_take & ~in_start & (frame_state == FRAME_FILL);
  assign hold_word     = claim | (fill_word & ~frame_count[0]);
  assign write_word    = fill_word & frame_count[0];
  assign complete      = fill_word & (frame_count == 11'd2047);

  // FRAMING STATE
  // A start flag always ends the block in progress. It begins a new one only
  // while CTRL.ENABLE is set. A front-end reset ends it at a clk edge.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_state <= FRAME_WAIT;
      frame_count <= 11'd0;
      fill_bank   <= 1'b0;
    end else if (!framing_run) begin
      frame_state <= FRAME_WAIT;
      frame_count <= 11'd0;
    end else if (in_take) begin
      if (in_start) begin
        frame_state <= ctrl_enable ? FRAME_PREAMBLE : FRAME_WAIT;
        frame_count <= 11'd1;
      end else if (frame_state == FRAME_PREAMBLE) begin
        if (frame_count[6]) begin
          frame_state <= claim_ok ? FRAME_FILL : FRAME_WAIT;
          frame_count <= 11'd1;
          fill_bank   <= claim_bank;
        end else begin
          frame_count <= frame_count + 11'd1;
        end
      end else if (frame_state == FRAME_FILL) begin
        frame_count <= frame_count + 11'd1;
        if (complete) begin
          frame_state <= FRAME_WAIT;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_truncated <= 1'b0;
      event_dropped   <= 1'b0;
    end else begin
      event_truncated <= truncate;
      event_dropped   <= drop;
    end
  end

  // BLOCK COPY OF THE CONFIGURATION
  // The pattern is kept as a shift register of the bits still to come, and
  // the last two bits shifted out give d(p-1) and d(p-2).
  logic [62:0] pattern_shift;
  logic [1:0]  pattern_history;          // {bit p-2, bit p-1}
  logic [1:0]  history_valid;
  logic [19:0] block_prior_weight;
  logic [4:0]  block_llr_scale;
  logic        pattern_bit;

  assign pattern_bit = start_block ? core_pattern[0] : pattern_shift[0];

  always_ff @(posedge clk) begin
    if (start_block) begin
      pattern_shift      <= core_pattern[63:1];
      block_prior_weight <= core_prior_weight;
      block_llr_scale    <= core_llr_scale;
    end else if (preamble_word) begin
      pattern_shift <= {1'b0, pattern_shift[62:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (preamble_word) begin
      pattern_history <= {pattern_history[0], pattern_bit};
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      history_valid <= 2'b00;
    end else if (start_block) begin
      history_valid <= 2'b01;
    end else if (preamble_word) begin
      history_valid <= {history_valid[0], 1'b1};
    end
  end

  // PREAMBLE TERM REGISTERS
  // A preamble word and its pattern bits are registered before any
  // arithmetic, so the framing decode and the products fall in separate
  // cycles. The claim word carries a store marker down the same pipeline,
  // so the sums are copied to the bank after the last preamble word has
  // been added.
  logic        term_valid;
  logic        term_first;
  logic        term_store;
  logic        term_bank;
  logic [15:0] term_r;                   // {I, Q}
  logic [15:0] term_l;
  logic        term_even;                // I is the active rail
  logic        term_current_bit;         // pattern bit p
  logic        term_previous_bit;        // pattern bit p-1
  logic        term_previous_valid;
  logic        term_earlier_bit;         // pattern bit p-2
  logic        term_earlier_valid;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      term_valid <= 1'b0;
      term_store <= 1'b0;
    end else begin
      term_valid <= preamble_word;
      term_store <= claim;
    end
  end

  always_ff @(posedge clk) begin
    term_first <= start_block;
    term_bank  <= claim_bank;
  end

  always_ff @(posedge clk) begin
    if (preamble_word) begin
      term_r              <= in_r;
      term_l              <= in_l;
      term_even           <= in_start | ~frame_count[0];
      term_current_bit    <= pattern_bit;
      term_previous_bit   <= pattern_history[0];
      term_previous_valid <= ~start_block & history_valid[0];
      term_earlier_bit    <= pattern_history[1];
      term_earlier_valid  <= ~start_block & history_valid[1];
    end
  end

  // PREAMBLE TERMS
  // The factors of 32 in the references are applied where the sums leave
  // the unit.
  logic signed [10:0] correlation_r;
  logic signed [10:0] correlation_l;
  logic [15:0]        power_r;
  logic [15:0]        power_l;
  logic [3:0]         reference_energy;  // a^2 + b^2

  preamble_terms u_terms_r (
    .clk            (clk),
    .sample         (term_r),
    .active_is_i    (term_even),
    .current_bit    (term_current_bit),
    .previous_bit   (term_previous_bit),
    .previous_valid (term_previous_valid),
    .earlier_bit    (term_earlier_bit),
    .earlier_valid  (term_earlier_valid),
    .correlation    (correlation_r),
    .power          (power_r)
  );

  preamble_terms u_terms_l (
    .clk            (clk),
    .sample         (term_l),
    .active_is_i    (term_even),
    .current_bit    (term_current_bit),
    .previous_bit   (term_previous_bit),
    .previous_valid (term_previous_valid),
    .earlier_bit    (term_earlier_bit),
    .earlier_valid  (term_earlier_valid),
    .correlation    (correlation_l),
    .power          (power_l)
  );

  always_comb begin
    if (!term_earlier_valid) begin
      reference_energy = 4'd4;
    end else if (term_current_bit == term_earlier_bit) begin
      reference_energy = 4'd9;
    end else begin
      reference_energy = 4'd1;
    end

    if (term_previous_valid) begin
      reference_energy = reference_energy + 4'd1;
    end
  end

  // PREAMBLE TERM PIPELINE
  // The markers and the reference energy follow the two register stages
  // inside the term units.
  logic       part_valid;
  logic       part_first;
  logic       part_store;
  logic       part_bank;
  logic [3:0] part_energy;
  logic       sum_valid;
  logic       sum_first;
  logic       sum_store;
  logic       sum_bank;
  logic [3:0] sum_energy;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      part_valid <= 1'b0;
      part_store <= 1'b0;
      sum_valid  <= 1'b0;
      sum_store  <= 1'b0;
    end else begin
      part_valid <= term_valid;
      part_store <= term_store;
      sum_valid  <= part_valid;
      sum_store  <= part_store;
    end
  end

  always_ff @(posedge clk) begin
    part_first  <= term_first;
    part_bank   <= term_bank;
    part_energy <= reference_energy;
    sum_first   <= part_first;
    sum_bank    <= part_bank;
    sum_energy  <= part_energy;
  end

  // PREAMBLE ACCUMULATORS
  logic signed [16:0] acc_correlation_r;
  logic signed [16:0] acc_correlation_l;
  logic [21:0]        acc_power_r;
  logic [21:0]        acc_power_l;
  logic [9:0]         acc_energy;
  logic signed [16:0] base_correlation_r;
  logic signed [16:0] base_correlation_l;
  logic [21:0]        base_power_r;
  logic [21:0]        base_power_l;
  logic [9:0]         base_energy;

  // The start word of a block adds to zero instead of the old sums.
  assign base_correlation_r = sum_first ? 17'sd0 : acc_correlation_r;
  assign base_correlation_l = sum_first ? 17'sd0 : acc_correlation_l;
  assign base_power_r       = sum_first ? 22'd0 : acc_power_r;
  assign base_power_l       = sum_first ? 22'd0 : acc_power_l;
  assign base_energy        = sum_first ? 10'd0 : acc_energy;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      acc_correlation_r <= base_correlation_r + {{6{correlation_r[10]}}, correlation_r};
      acc_correlation_l <= base_correlation_l + {{6{correlation_l[10]}}, correlation_l};
      acc_power_r       <= base_power_r + {6'd0, power_r};
      acc_power_l       <= base_power_l + {6'd0, power_l};
      acc_energy        <= base_energy + {6'd0, sum_energy};
    end
  end

  // BANK COPIES
  logic [1:0][16:0] bank_correlation_r;
  logic [1:0][16:0] bank_correlation_l;
  logic [1:0][21:0] bank_power_r;
  logic [1:0][21:0] bank_power_l;
  logic [1:0][9:0]  bank_energy;
  logic [1:0][1:0]  bank_tail;
  logic [1:0][19:0] bank_weight;
  logic [1:0][4:0]  bank_scale;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_correlation_r <= '0;
      bank_correlation_l <= '0;
      bank_power_r       <= '0;
      bank_power_l       <= '0;
      bank_energy        <= '0;
      bank_tail          <= '0;
      bank_weight        <= '0;
      bank_scale         <= '0;
    end else begin
      if (sum_store) begin
        bank_correlation_r[sum_bank] <= acc_correlation_r;
        bank_correlation_l[sum_bank] <= acc_correlation_l;
        bank_power_r[sum_bank]       <= acc_power_r;
        bank_power_l[sum_bank]       <= acc_power_l;
        bank_energy[sum_bank]        <= acc_energy;
      end
      if (claim) begin
        bank_tail[claim_bank]   <= {pattern_history[0], pattern_history[1]};
        bank_weight[claim_bank] <= block_prior_weight;
        bank_scale[claim_bank]  <= block_llr_scale;
      end
    end
  end

  assign bank_pattern_tail = bank_tail[proc_bank];
  assign bank_prior_weight = bank_weight[proc_bank];
  assign bank_llr_scale    = bank_scale[proc_bank];
  assign bank_sum_c_r      = {bank_correlation_r[proc_bank], 5'd0};
  assign bank_sum_c_l      = {bank_correlation_l[proc_bank], 5'd0};
  assign bank_sum_p_r      = {bank_energy[proc_bank], 10'd0};
  assign bank_sum_p_l      = {bank_energy[proc_bank], 10'd0};
  assign bank_sum_r_r      = bank_power_r[proc_bank];
  assign bank_sum_r_l      = bank_power_l[proc_bank];

  // SAMPLE WRITES
  // Even codeword bits wait in the hold registers and are written with the
  // following odd bit, low half first.
  logic [15:0] hold_r;
  logic [15:0] hold_l;

  always_ff @(posedge clk) begin
    if (hold_word) begin
      hold_r <= in_r;
      hold_l <= in_l;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= write_word;
    end
  end

  always_ff @(posedge clk) begin
    if (write_word) begin
      wr_bank   <= fill_bank;
      wr_index  <= frame_count[10:1];
      wr_data_r <= {in_r, hold_r};
      wr_data_l <= {in_l, hold_l};
    end
  end

  // BANK STATES
  // A filling bank is stored as free and shown as filling while the framing
  // fills it, so a front-end reset that ends the block frees the bank with it.
  logic older_bank;                      // first to complete when both are

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_stored[0] <= BANK_FREE;
      bank_stored[1] <= BANK_FREE;
      older_bank     <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (complete && (fill_bank == b[0])) begin
          bank_stored[b] <= BANK_COMPLETE;
        end else if (take && (ready_bank == b[0])) begin
          bank_stored[b] <= BANK_PROCESSING;
        end else if (release_bank && (proc_bank == b[0])) begin
          bank_stored[b] <= BANK_FREE;
        end
      end
      if (complete) begin
        older_bank <= (bank_stored[~fill_bank] == BANK_COMPLETE) ? ~fill_bank : fill_bank;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if ((frame_state == FRAME_FILL) && (fill_bank == b[0])) begin
        bank_state[2*b +: 2] = BANK_FILLING;
      end else begin
        bank_state[2*b +: 2] = bank_stored[b];
      end
    end
  end

  // BANK HAND-OVER
  logic complete_0;
  logic complete_1;

  assign complete_0  = (bank_stored[0] == BANK_COMPLETE);
  assign complete_1  = (bank_stored[1] == BANK_COMPLETE);
  assign ready_valid = complete_0 | complete_1;
  assign ready_bank  = (complete_0 & complete_1) ? older_bank : complete_1;

endmodule
