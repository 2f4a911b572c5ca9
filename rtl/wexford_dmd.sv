// Wexford-DMD top level: units, memories, clock gates and reset synchronizers.
module wexford_dmd #(
  parameter int WINDOW_LENGTH = 20
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  // SAMPLES
  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic [31:0] smp_data,
  // DECODER
  input  logic        dec_prior_valid,
  input  logic [31:0] dec_prior_data,
  output logic        dec_prior_ready,
  output logic        dec_extrinsic_valid,
  output logic [31:0] dec_extrinsic_data,
  input  logic        dec_extrinsic_ready,
  // AXI4-LITE
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,
  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched in the layout.
  assign scan_out = 8'h00;

  // RESETS
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // REGISTERS AND SEQUENCER
  logic        axi_reset_flag;
  logic        ctrl_enable;
  logic        commit_toggle;
  logic        clear_toggle;
  logic [63:0] commit_pattern;
  logic [19:0] commit_prior_weight;
  logic [4:0]  commit_llr_scale;
  logic        commit_ack_toggle;
  logic        done_toggle;
  logic        dropped_toggle;
  logic        truncated_toggle;
  logic        status_busy;
  logic [2:0]  status_pass;
  logic [3:0]  bank_state;
  logic [15:0] count_blocks;
  logic [15:0] count_dropped;
  logic [15:0] count_truncated;
  logic [15:0] pass_cycles_max;
  logic [15:0] block_cycles;

  axi_registers u_registers (
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_rst_n),
    .scan_mode           (scan_mode),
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
    .axi_reset_flag      (axi_reset_flag),
    .ctrl_enable         (ctrl_enable),
    .commit_toggle       (commit_toggle),
    .clear_toggle        (clear_toggle),
    .commit_pattern      (commit_pattern),
    .commit_prior_weight (commit_prior_weight),
    .commit_llr_scale    (commit_llr_scale),
    .core_rst_n          (core_rst_n),
    .commit_ack_toggle   (commit_ack_toggle),
    .done_toggle         (done_toggle),
    .dropped_toggle      (dropped_toggle),
    .truncated_toggle    (truncated_toggle),
    .status_busy         (status_busy),
    .status_pass         (status_pass),
    .status_bank_state   (bank_state),
    .count_blocks        (count_blocks),
    .count_dropped       (count_dropped),
    .count_truncated     (count_truncated),
    .pass_cycles_max     (pass_cycles_max),
    .block_cycles        (block_cycles)
  );

  logic [63:0] core_pattern;
  logic [19:0] core_prior_weight;
  logic [4:0]  core_llr_scale;
  logic        ready_valid;
  logic        ready_bank;
  logic        take;
  logic        release_bank;
  logic        proc_bank;
  logic [19:0] bank_prior_weight;
  logic        event_dropped;
  logic        event_truncated;
  logic        pass_start;
  logic [2:0]  pass_num;
  logic [4:0]  pass_prior_weight;
  logic [1:0]  lane_enable;
  logic        combiner_enable;
  logic        detector_enable;
  logic        prior_arm;
  logic        prior_first_word;
  logic        pass_done;

  pass_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .axi_reset_flag      (axi_reset_flag),
    .commit_toggle       (commit_toggle),
    .clear_toggle        (clear_toggle),
    .commit_pattern      (commit_pattern),
    .commit_prior_weight (commit_prior_weight),
    .commit_llr_scale    (commit_llr_scale),
    .core_pattern        (core_pattern),
    .core_prior_weight   (core_prior_weight),
    .core_llr_scale      (core_llr_scale),
    .ready_valid         (ready_valid),
    .ready_bank          (ready_bank),
    .take                (take),
    .release_bank        (release_bank),
    .proc_bank           (proc_bank),
    .bank_prior_weight   (bank_prior_weight),
    .event_dropped       (event_dropped),
    .event_truncated     (event_truncated),
    .pass_start          (pass_start),
    .pass_num            (pass_num),
    .pass_prior_weight   (pass_prior_weight),
    .lane_enable         (lane_enable),
    .combiner_enable     (combiner_enable),
    .detector_enable     (detector_enable),
    .prior_arm           (prior_arm),
    .prior_first_word    (prior_first_word),
    .pass_done           (pass_done),
    .commit_ack_toggle   (commit_ack_toggle),
    .done_toggle         (done_toggle),
    .dropped_toggle      (dropped_toggle),
    .truncated_toggle    (truncated_toggle),
    .status_busy         (status_busy),
    .status_pass         (status_pass),
    .count_blocks        (count_blocks),
    .count_dropped       (count_dropped),
    .count_truncated     (count_truncated),
    .pass_cycles_max     (pass_cycles_max),
    .block_cycles        (block_cycles)
  );

  // CLOCK GATES
  logic [1:0] lane_clk;
  logic       combiner_clk;
  logic       detector_clk;

  clock_gate u_gate_lane_r (
    .clk         (clk),
    .enable      (lane_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[0])
  );

  clock_gate u_gate_lane_l (
    .clk         (clk),
    .enable      (lane_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[1])
  );

  clock_gate u_gate_combiner (
    .clk         (clk),
    .enable      (combiner_enable),
    .test_enable (scan_en),
    .gated_clk   (combiner_clk)
  );

  clock_gate u_gate_detector (
    .clk         (clk),
    .enable      (detector_enable),
    .test_enable (scan_en),
    .gated_clk   (detector_clk)
  );

  // SAMPLE INGEST
  logic        ingest_wr_en;
  logic        ingest_wr_bank;
  logic [9:0]  ingest_wr_index;
  logic [31:0] ingest_wr_data_r;
  logic [31:0] ingest_wr_data_l;
  logic [1:0]  bank_pattern_tail;
  logic [4:0]  bank_llr_scale;
  logic signed [21:0] pre_sum_c_r;
  logic [19:0] pre_sum_p_r;
  logic [21:0] pre_sum_r_r;
  logic signed [21:0] pre_sum_c_l;
  logic [19:0] pre_sum_p_l;
  logic [21:0] pre_sum_r_l;

  sample_ingest u_ingest (
    .fe_clk            (fe_clk),
    .fe_rst_n          (fe_rst_n),
    .smp_valid         (smp_valid),
    .smp_start         (smp_start),
    .smp_data          (smp_data),
    .clk               (clk),
    .rst_n             (rst_n),
    .core_rst_n        (core_rst_n),
    .scan_mode         (scan_mode),
    .ctrl_enable       (ctrl_enable),
    .core_pattern      (core_pattern),
    .core_prior_weight (core_prior_weight),
    .core_llr_scale    (core_llr_scale),
    .wr_en             (ingest_wr_en),
    .wr_bank           (ingest_wr_bank),
    .wr_index          (ingest_wr_index),
    .wr_data_r         (ingest_wr_data_r),
    .wr_data_l         (ingest_wr_data_l),
    .ready_valid       (ready_valid),
    .ready_bank        (ready_bank),
    .take              (take),
    .release_bank      (release_bank),
    .proc_bank         (proc_bank),
    .bank_state        (bank_state),
    .bank_pattern_tail (bank_pattern_tail),
    .bank_prior_weight (bank_prior_weight),
    .bank_llr_scale    (bank_llr_scale),
    .bank_sum_c_r      (pre_sum_c_r),
    .bank_sum_p_r      (pre_sum_p_r),
    .bank_sum_r_r      (pre_sum_r_r),
    .bank_sum_c_l      (pre_sum_c_l),
    .bank_sum_p_l      (pre_sum_p_l),
    .bank_sum_r_l      (pre_sum_r_l),
    .event_dropped     (event_dropped),
    .event_truncated   (event_truncated)
  );

  // PRIOR PORT 1 SLOT
  // Even cycles belong to the estimator and odd ones to the combiner.
  logic prior_slot;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prior_slot <= 1'b0;
    end else begin
      prior_slot <= ~prior_slot;
    end
  end

  // ESTIMATOR
  logic        est_rd0_en;
  logic [9:0]  est_rd0_index;
  logic        est_fast;
  logic        est_rd1_en;
  logic [9:0]  est_rd1_index;
  logic        est_prior_en;
  logic [8:0]  est_prior_addr;
  logic        weight_valid;
  logic        weight_ready;
  logic [11:0] weight_r;
  logic [11:0] weight_l;
  logic [12:0] weight_energy;
  logic [31:0] sample0_data_r;
  logic [31:0] sample0_data_l;
  logic [31:0] sample1_data_r;
  logic [31:0] sample1_data_l;
  logic [31:0] prior_rdata;
  logic [9:0]  prior_count;

  channel_estimator u_estimator (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lane_clk      (lane_clk),
    .pass_start    (pass_start),
    .pass_num      (pass_num),
    .pattern_tail  (bank_pattern_tail),
    .pre_sum_c_r   (pre_sum_c_r),
    .pre_sum_p_r   (pre_sum_p_r),
    .pre_sum_r_r   (pre_sum_r_r),
    .pre_sum_c_l   (pre_sum_c_l),
    .pre_sum_p_l   (pre_sum_p_l),
    .pre_sum_r_l   (pre_sum_r_l),
    .prior_count   (prior_count),
    .rd0_en        (est_rd0_en),
    .rd0_index     (est_rd0_index),
    .rd0_data_r    (sample0_data_r),
    .rd0_data_l    (sample0_data_l),
    .fast          (est_fast),
    .rd1_en        (est_rd1_en),
    .rd1_index     (est_rd1_index),
    .rd1_data_r    (sample1_data_r),
    .rd1_data_l    (sample1_data_l),
    .prior_slot    (prior_slot),
    .prior_en      (est_prior_en),
    .prior_addr    (est_prior_addr),
    .prior_rdata   (prior_rdata),
    .weight_valid  (weight_valid),
    .weight_ready  (weight_ready),
    .weight_r      (weight_r),
    .weight_l      (weight_l),
    .weight_energy (weight_energy)
  );

  // COMBINER
  logic        comb_rd_en;
  logic [9:0]  comb_rd_index;
  logic        comb_prior_en;
  logic [8:0]  comb_prior_addr;
  logic        bit_valid;
  logic        bit_last;
  logic signed [12:0] bit_za;
  logic signed [12:0] bit_zb;
  logic [12:0] bit_energy;
  logic signed [7:0]  bit_prior;

  combiner u_combiner (
    .clk           (combiner_clk),
    .rst_n         (core_rst_n),
    .pass_start    (pass_start),
    .pass_num      (pass_num),
    .prior_weight  (pass_prior_weight),
    .weight_valid  (weight_valid),
    .weight_ready  (weight_ready),
    .weight_r      (weight_r),
    .weight_l      (weight_l),
    .weight_energy (weight_energy),
    .rd_en         (comb_rd_en),
    .rd_index      (comb_rd_index),
    .rd_data_r     (sample1_data_r),
    .rd_data_l     (sample1_data_l),
    .prior_slot    (prior_slot),
    .prior_en      (comb_prior_en),
    .prior_addr    (comb_prior_addr),
    .prior_rdata   (prior_rdata),
    .bit_valid     (bit_valid),
    .bit_last      (bit_last),
    .bit_za        (bit_za),
    .bit_zb        (bit_zb),
    .bit_energy    (bit_energy),
    .bit_prior     (bit_prior)
  );

  // DETECTOR AND LLR SCALING
  logic        app0_valid;
  logic [10:0] app0_index;
  logic signed [19:0] app0_llr;
  logic signed [7:0]  app0_prior;
  logic        app1_valid;
  logic [10:0] app1_index;
  logic signed [19:0] app1_llr;
  logic signed [7:0]  app1_prior;

  detector #(
    .WINDOW_LENGTH (WINDOW_LENGTH)
  ) u_detector (
    .clk         (detector_clk),
    .rst_n       (core_rst_n),
    .pass_start  (pass_start),
    .init_state  (bank_pattern_tail),
    .bit_valid   (bit_valid),
    .bit_last    (bit_last),
    .bit_za      (bit_za),
    .bit_zb      (bit_zb),
    .bit_energy  (bit_energy),
    .bit_prior   (bit_prior),
    .app0_valid  (app0_valid),
    .app0_index  (app0_index),
    .app0_llr    (app0_llr),
    .app0_prior  (app0_prior),
    .app1_valid  (app1_valid),
    .app1_index  (app1_index),
    .app1_llr    (app1_llr),
    .app1_prior  (app1_prior)
  );

  logic        ext_wr_en;
  logic [8:0]  ext_wr_addr;
  logic [31:0] ext_wr_data;
  logic [9:0]  ext_words_written;

  llr_scaling #(
    .WINDOW_LENGTH (WINDOW_LENGTH)
  ) u_llr_scaling (
    .clk           (detector_clk),
    .rst_n         (core_rst_n),
    .pass_start    (pass_start),
    .llr_scale     (bank_llr_scale),
    .app0_valid    (app0_valid),
    .app0_index    (app0_index),
    .app0_llr      (app0_llr),
    .app0_prior    (app0_prior),
    .app1_valid    (app1_valid),
    .app1_index    (app1_index),
    .app1_llr      (app1_llr),
    .app1_prior    (app1_prior),
    .mem_en        (ext_wr_en),
    .mem_addr      (ext_wr_addr),
    .mem_wdata     (ext_wr_data),
    .words_written (ext_words_written)
  );

  // DECODER INTERFACE
  logic        prior_wr_en;
  logic [8:0]  prior_wr_addr;
  logic [31:0] prior_wr_data;

  prior_receiver u_prior_receiver (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .arm             (prior_arm),
    .first_word      (prior_first_word),
    .word_count      (prior_count),
    .dec_prior_valid (dec_prior_valid),
    .dec_prior_data  (dec_prior_data),
    .dec_prior_ready (dec_prior_ready),
    .mem_en          (prior_wr_en),
    .mem_addr        (prior_wr_addr),
    .mem_wdata       (prior_wr_data)
  );

  logic        ext_rd_en;
  logic [8:0]  ext_rd_addr;
  logic [31:0] ext_rd_data;

  extrinsic_sender u_extrinsic_sender (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .pass_start          (pass_start),
    .words_written       (ext_words_written),
    .pass_done           (pass_done),
    .mem_en              (ext_rd_en),
    .mem_addr            (ext_rd_addr),
    .mem_rdata           (ext_rd_data),
    .dec_extrinsic_valid (dec_extrinsic_valid),
    .dec_extrinsic_data  (dec_extrinsic_data),
    .dec_extrinsic_ready (dec_extrinsic_ready)
  );

  // SAMPLE MEMORIES
  // Macro [bank][channel][half]; channel 0 is RHCP. Port 0 is written by
  // ingest in the filling bank and read by the estimator in the processing
  // bank, which are never the same bank. Port 1 belongs to the combiner,
  // and to the estimator in segment 0.
  logic [31:0] sample0_rdata [2][2][2];
  logic [31:0] sample1_rdata [2][2][2];
  logic        port1_en;
  logic [9:0]  port1_index;

  assign port1_en    = est_fast ? est_rd1_en : comb_rd_en;
  assign port1_index = est_fast ? est_rd1_index : comb_rd_index;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar c = 0; c < 2; c++) begin : g_channel
      for (genvar h = 0; h < 2; h++) begin : g_half
        logic       write_here;
        logic       read0_here;
        logic       read1_here;
        logic [8:0] addr0;

        assign write_here = ingest_wr_en & (ingest_wr_bank == b) & (ingest_wr_index[9] == h);
        assign read0_here = est_rd0_en & (proc_bank == b) & (est_rd0_index[9] == h);
        assign read1_here = port1_en & (proc_bank == b) & (port1_index[9] == h);
        assign addr0      = write_here ? ingest_wr_index[8:0] : est_rd0_index[8:0];

        sram_512x32 u_mem (
          .clk    (clk),
          .rst_n  (core_rst_n),
          .en0    (write_here | read0_here),
          .we0    (write_here),
          .wmask0 (4'hf),
          .addr0  (addr0),
          .wdata0 ((c == 0) ? ingest_wr_data_r : ingest_wr_data_l),
          .rdata0 (sample0_rdata[b][c][h]),
          .en1    (read1_here),
          .addr1  (port1_index[8:0]),
          .rdata1 (sample1_rdata[b][c][h])
        );
      end
    end
  end

  // READ DATA SELECT
  // The select follows the request by the macro's two-cycle latency.
  logic [1:0] read0_half_delay;
  logic [1:0] read1_half_delay;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read0_half_delay <= 2'b00;
      read1_half_delay <= 2'b00;
    end else begin
      read0_half_delay <= {read0_half_delay[0], est_rd0_index[9]};
      read1_half_delay <= {read1_half_delay[0], port1_index[9]};
    end
  end

  assign sample0_data_r = sample0_rdata[proc_bank][0][read0_half_delay[1]];
  assign sample0_data_l = sample0_rdata[proc_bank][1][read0_half_delay[1]];
  assign sample1_data_r = sample1_rdata[proc_bank][0][read1_half_delay[1]];
  assign sample1_data_l = sample1_rdata[proc_bank][1][read1_half_delay[1]];

  // PRIOR MEMORY
  logic       prior_port1_en;
  logic [8:0] prior_port1_addr;
  logic       prior_to_estimator;

  assign prior_to_estimator = est_fast | ~prior_slot;
  assign prior_port1_en     = prior_to_estimator ? est_prior_en : comb_prior_en;
  assign prior_port1_addr   = prior_to_estimator ? est_prior_addr : comb_prior_addr;

  sram_512x32 u_prior_mem (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .en0    (prior_wr_en),
    .we0    (prior_wr_en),
    .wmask0 (4'hf),
    .addr0  (prior_wr_addr),
    .wdata0 (prior_wr_data),
    .rdata0 (),
    .en1    (prior_port1_en),
    .addr1  (prior_port1_addr),
    .rdata1 (prior_rdata)
  );

  // EXTRINSIC MEMORY
  sram_512x32 u_extrinsic_mem (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .en0    (ext_wr_en),
    .we0    (ext_wr_en),
    .wmask0 (4'hf),
    .addr0  (ext_wr_addr),
    .wdata0 (ext_wr_data),
    .rdata0 (),
    .en1    (ext_rd_en),
    .addr1  (ext_rd_addr),
    .rdata1 (ext_rd_data)
  );

endmodule
