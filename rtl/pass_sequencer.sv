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
endmodule
