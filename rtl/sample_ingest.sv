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
endmodule
