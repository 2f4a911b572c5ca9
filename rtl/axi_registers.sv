// AXI4-Lite slave and register file.
module axi_registers (
  input  logic        axi_clk,
  input  logic        axi_rst_n,         // raw pin
  input  logic        scan_mode,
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
  // TO THE CORE, READ AS A RELATED CLOCK
  output logic        axi_reset_flag,    // set from before the registers below clear until after they release
  output logic        ctrl_enable,
  output logic        commit_toggle,
  output logic        clear_toggle,
  output logic [63:0] commit_pattern,    // committed copy, changes only with commit_toggle
  output logic [19:0] commit_prior_weight,
  output logic [4:0]  commit_llr_scale,
  // FROM THE CORE
  input  logic        core_rst_n,        // core reset state, synchronized here
  input  logic        commit_ack_toggle,
  input  logic        done_toggle,
  input  logic        dropped_toggle,
  input  logic        truncated_toggle,
  input  logic        status_busy,
  input  logic [2:0]  status_pass,
  input  logic [3:0]  status_bank_state,
  input  logic [15:0] count_blocks,
  input  logic [15:0] count_dropped,
  input  logic [15:0] count_truncated,
  input  logic [15:0] pass_cycles_max,
  input  logic [15:0] block_cycles
);
endmodule
