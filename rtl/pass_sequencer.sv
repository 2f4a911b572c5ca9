// Bank take, pass control, committed configuration, counters and status.
module pass_sequencer (
  input  logic        clk,
  input  logic        rst_n,             // core reset after its synchronizer
  // FROM THE REGISTERS
  input  logic        axi_reset_flag,
  input  logic        commit_toggle,
  input  logic        clear_toggle,
  input  logic [63:0] commit_pattern,
  input  logic [19:0] commit_prior_weight,
  input  logic [4:0]  commit_llr_scale,
  // CORE'S COMMITTED CONFIGURATION
  output logic [63:0] core_pattern,
  output logic [19:0] core_prior_weight,
  output logic [4:0]  core_llr_scale,
  // BANKS
  input  logic        ready_valid,
  input  logic        ready_bank,
  output logic        take,
  output logic        release_bank,
  output logic        proc_bank,
  input  logic [19:0] bank_prior_weight,
  input  logic        event_dropped,
  input  logic        event_truncated,
  // PASS CONTROL
  output logic        pass_start,        // pulse, one cycle after the unit clocks open
  output logic [2:0]  pass_num,
  output logic [4:0]  pass_prior_weight, // w_p of this pass, 0 in pass 0
  output logic [1:0]  lane_enable,       // estimator lane clock gates
  output logic        combiner_enable,
  output logic        detector_enable,
  output logic        prior_arm,         // pulse at the end of passes 0 to 3
  input  logic        prior_first_word,
  input  logic        pass_done,
  // TO THE REGISTERS
  output logic        commit_ack_toggle,
  output logic        done_toggle,
  output logic        dropped_toggle,
  output logic        truncated_toggle,
  output logic        status_busy,
  output logic [2:0]  status_pass,
  output logic [15:0] count_blocks,
  output logic [15:0] count_dropped,
  output logic [15:0] count_truncated,
  output logic [15:0] pass_cycles_max,
  output logic [15:0] block_cycles
);

  localparam logic [63:0] PATTERN_RESET      = 64'hE1D2B4873C5A96F0;
  localparam logic [19:0] PRIOR_WEIGHT_RESET = {5'd16, 5'd12, 5'd8, 5'd4};
  localparam logic [4:0]  LLR_SCALE_RESET    = 5'd12;
  localparam logic [2:0]  LAST_PASS          = 3'd4;

  function automatic logic [15:0] saturating_sum(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum            = {1'b0, a} + {1'b0, b};
    saturating_sum = sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // COMMAND RECEIVERS
  // The commit acknowledge is the commit receiver's reference copy. Both
  // references follow their toggles in every cycle, so a toggle that changes
  // while either side is in reset is absorbed, not replayed afterwards.
  logic clear_reference;
  logic commit_request;
  logic clear_request;

  always_ff @(posedge clk) begin
    commit_ack_toggle <= commit_toggle;
    clear_reference   <= clear_toggle;
  end

  assign commit_request = (commit_toggle != commit_ack_toggle) & ~axi_reset_flag;
  assign clear_request  = (clear_toggle != clear_reference) & ~axi_reset_flag;

  // COMMITTED CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_pattern      <= PATTERN_RESET;
      core_prior_weight <= PRIOR_WEIGHT_RESET;
      core_llr_scale    <= LLR_SCALE_RESET;
    end else if (commit_request) begin
      core_pattern      <= commit_pattern;
      core_prior_weight <= commit_prior_weight;
      core_llr_scale    <= commit_llr_scale;
    end
  end

  // PASS CONTROL
  // Gates open in OPEN, one cycle ahead of pass_start, and close after
  // pass_done. IDLE and PRIOR_WAIT run with every gate closed.
  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    PASS,
    PRIOR_WAIT
  } state_type;

  state_type  state;
  logic [3:0] gate_enable;      // lanes, combiner, detector
  logic       pass_end;
  logic       block_end;
  logic [4:0] next_prior_weight;

  assign take      = (state == IDLE) & ready_valid;
  assign pass_end  = (state == PASS) & pass_done;
  assign block_end = pass_end & (pass_num == LAST_PASS);

  always_comb begin
    case (pass_num)
      3'd1:    next_prior_weight = bank_prior_weight[4:0];
      3'd2:    next_prior_weight = bank_prior_weight[9:5];
      3'd3:    next_prior_weight = bank_prior_weight[14:10];
      3'd4:    next_prior_weight = bank_prior_weight[19:15];
      default: next_prior_weight = 5'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      gate_enable       <= 4'b0000;
      pass_start        <= 1'b0;
      prior_arm         <= 1'b0;
      release_bank      <= 1'b0;
      proc_bank         <= 1'b0;
      pass_num          <= 3'd0;
      pass_prior_weight <= 5'd0;
      status_busy       <= 1'b0;
    end else begin
      pass_start   <= 1'b0;
      prior_arm    <= 1'b0;
      release_bank <= 1'b0;
      case (state)
        IDLE: begin
          if (ready_valid) begin
            state       <= OPEN;
            gate_enable <= 4'b1111;
            proc_bank   <= ready_bank;
            pass_num    <= 3'd0;
            status_busy <= 1'b1;
          end
        end
        OPEN: begin
          state             <= PASS;
          pass_start        <= 1'b1;
          pass_prior_weight <= next_prior_weight;
        end
        PASS: begin
          if (pass_done) begin
            gate_enable <= 4'b0000;
            if (pass_num == LAST_PASS) begin
              state        <= IDLE;
              release_bank <= 1'b1;
              pass_num     <= 3'd0;
              status_busy  <= 1'b0;
            end else begin
              state     <= PRIOR_WAIT;
              prior_arm <= 1'b1;
              pass_num  <= pass_num + 3'd1;
            end
          end
        end
        PRIOR_WAIT: begin
          if (prior_first_word) begin
            state       <= OPEN;
            gate_enable <= 4'b1111;
          end
        end
      endcase
    end
  end

  assign lane_enable     = gate_enable[1:0];
  assign combiner_enable = gate_enable[2];
  assign detector_enable = gate_enable[3];
  assign status_pass     = pass_num;

  // CYCLE COUNTS
  // Pass 0 counts from the take cycle. A feedback pass counts from the cycle
  // before prior_first_word, in which its first prior word was accepted. The
  // count seen with pass_done stops at the cycle before it, in which the last
  // extrinsic word was accepted. Counts saturate rather than wrap, so a
  // stalled decoder cannot make PASS_CYCLES read low.
  logic [15:0] pass_count;
  logic [15:0] block_sum;
  logic [15:0] block_total;
  logic [15:0] pass_cycles_base;

  assign block_total      = saturating_sum(block_sum, pass_count);
  assign pass_cycles_base = clear_request ? 16'd0 : pass_cycles_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= 16'd0;
      block_sum  <= 16'd0;
    end else begin
      if (take) begin
        pass_count <= 16'd1;
      end else if ((state == PRIOR_WAIT) & prior_first_word) begin
        pass_count <= 16'd2;
      end else if ((state == OPEN) | (state == PASS)) begin
        pass_count <= saturating_sum(pass_count, 16'd1);
      end
      if (pass_end) begin
        block_sum <= (pass_num == 3'd0) ? pass_count : block_total;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycles_max <= 16'd0;
      block_cycles    <= 16'd0;
    end else begin
      if (pass_end & (pass_count > pass_cycles_base)) begin
        pass_cycles_max <= pass_count;
      end else begin
        pass_cycles_max <= pass_cycles_base;
      end
      if (block_end) begin
        block_cycles <= block_total;
      end else if (clear_request) begin
        block_cycles <= 16'd0;
      end
    end
  end

  // EVENT COUNTERS
  // A clear takes effect first, so an event in the same cycle is counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_blocks    <= 16'd0;
      count_dropped   <= 16'd0;
      count_truncated <= 16'd0;
    end else begin
      count_blocks    <= (clear_request ? 16'd0 : count_blocks) + {15'd0, block_end};
      count_dropped   <= (clear_request ? 16'd0 : count_dropped) + {15'd0, event_dropped};
      count_truncated <= (clear_request ? 16'd0 : count_truncated) + {15'd0, event_truncated};
    end
  end

  // EVENT TOGGLES
  // The register file samples these directly, so they take no asynchronous
  // reset. A core reset leaves them as they are, and an AXI reset clears them
  // while the register file reloads its references.
  always_ff @(posedge clk) begin
    if (axi_reset_flag) begin
      done_toggle      <= 1'b0;
      dropped_toggle   <= 1'b0;
      truncated_toggle <= 1'b0;
    end else begin
      if (block_end) begin
        done_toggle <= ~done_toggle;
      end
      if (event_dropped) begin
        dropped_toggle <= ~dropped_toggle;
      end
      if (event_truncated) begin
        truncated_toggle <= ~truncated_toggle;
      end
    end
  end

endmodule
