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

  localparam logic [1:0]  RESPONSE_OKAY      = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR    = 2'b10;
  localparam logic [31:0] ID_VALUE           = 32'h57444D31;
  localparam logic [31:0] PATTERN_LO_RESET   = 32'h3C5A96F0;
  localparam logic [31:0] PATTERN_HI_RESET   = 32'hE1D2B487;
  localparam logic [19:0] PRIOR_WEIGHT_RESET = {5'd16, 5'd12, 5'd8, 5'd4};
  localparam logic [4:0]  LLR_SCALE_RESET    = 5'd12;

  // Word indices, byte address bits 11:2
  localparam logic [9:0] INDEX_ID           = 10'h000;
  localparam logic [9:0] INDEX_CTRL         = 10'h001;
  localparam logic [9:0] INDEX_COMMAND      = 10'h002;
  localparam logic [9:0] INDEX_STATUS       = 10'h003;
  localparam logic [9:0] INDEX_IRQ_STATUS   = 10'h004;
  localparam logic [9:0] INDEX_IRQ_ENABLE   = 10'h005;
  localparam logic [9:0] INDEX_BLOCKS       = 10'h006;
  localparam logic [9:0] INDEX_DROPPED      = 10'h007;
  localparam logic [9:0] INDEX_TRUNCATED    = 10'h008;
  localparam logic [9:0] INDEX_PASS_CYCLES  = 10'h009;
  localparam logic [9:0] INDEX_BLOCK_CYCLES = 10'h00A;
  localparam logic [9:0] INDEX_PATTERN_LO   = 10'h010;
  localparam logic [9:0] INDEX_PATTERN_HI   = 10'h011;
  localparam logic [9:0] INDEX_PRIOR_WEIGHT = 10'h012;
  localparam logic [9:0] INDEX_LLR_SCALE    = 10'h013;

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    for (int i = 0; i < 4; i++) begin
      merge_bytes[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
  endfunction

  // Word-aligned addresses of the two register groups only
  function automatic logic mapped(input logic [11:0] address);
    logic [9:0] index;
    index  = address[11:2];
    mapped = (address[1:0] == 2'b00)
           & ((index <= INDEX_BLOCK_CYCLES) | ((index >= INDEX_PATTERN_LO) & (index <= INDEX_LLR_SCALE)));
  endfunction

  // RESETS
  /* verilator lint_off SYNCASYNCNET */
  logic axi_reset_n;                     // also sampled as data below
  /* verilator lint_on SYNCASYNCNET */
  logic reset_clear_n;
  logic reset_seen;
  logic reset_seen_delay;

  reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (axi_reset_n)
  );

  // The registers that clk reads take a synchronous reset only, so they never
  // change between two axi_clk edges. The level is taken from the reset
  // synchronizer rather than the pin, so a pulse shorter than a clock period
  // still reaches them.
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_reset_level (
    .clk   (axi_clk),
    .rst_n (1'b1),
    .d     (axi_reset_n),
    .q     (reset_clear_n)
  );

  assign reset_seen = ~reset_clear_n;

  always_ff @(posedge axi_clk) begin
    reset_seen_delay <= reset_seen;
  end

  assign axi_reset_flag = reset_seen | reset_seen_delay;

  // CORE RESET STATE
  logic core_running;
  logic core_in_reset;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_level (
    .clk   (axi_clk),
    .rst_n (axi_reset_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  assign core_in_reset = ~core_running;

  // WRITE CHANNEL
  logic        address_accept;
  logic        data_accept;
  logic        address_held;
  logic        data_held;
  logic [11:0] held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic        write_go;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  write_index;
  logic        write_refused;
  logic        write_ok;
  logic        address_held_next;
  logic        data_held_next;
  logic        write_response_next;

  assign address_accept = s_axi_awvalid & s_axi_awready;
  assign data_accept    = s_axi_wvalid & s_axi_wready;

  // Address and data are taken in either order, and the write happens on the
  // edge at which the second of them is accepted.
  assign write_go      = (address_held | address_accept) & (data_held | data_accept);
  assign write_address = address_held ? held_address : s_axi_awaddr;
  assign write_data    = data_held ? held_data : s_axi_wdata;
  assign write_strobe  = data_held ? held_strobe : s_axi_wstrb;
  assign write_index   = write_address[11:2];
  assign write_refused = ~mapped(write_address) | ((write_index == INDEX_COMMAND) & core_in_reset);
  assign write_ok      = write_go & ~write_refused;

  assign address_held_next   = (address_held | address_accept) & ~write_go;
  assign data_held_next      = (data_held | data_accept) & ~write_go;
  assign write_response_next = write_go | (s_axi_bvalid & ~s_axi_bready);

  always_ff @(posedge axi_clk) begin
    if (address_accept) begin
      held_address <= s_axi_awaddr;
    end
    if (data_accept) begin
      held_data   <= s_axi_wdata;
      held_strobe <= s_axi_wstrb;
    end
  end

  // The held flags select the write's address and data, so they clear only at
  // an edge, like the write stage below.
  always_ff @(posedge axi_clk) begin
    if (reset_seen) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held    <= data_held_next;
    end
  end

  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= RESPONSE_OKAY;
    end else begin
      s_axi_awready <= ~axi_reset_flag & ~write_response_next & ~address_held_next;
      s_axi_wready  <= ~axi_reset_flag & ~write_response_next & ~data_held_next;
      s_axi_bvalid  <= write_response_next;
      if (write_go) begin
        s_axi_bresp <= write_refused ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
    end
  end

  // WRITE STAGE
  // Writes to the registers that clk reads, and to the configuration they
  // copy, are applied one axi_clk edge after they are accepted. The stage
  // loads from registers that axi_rst_n never clears at once, so a reset
  // racing the accepting edge applies the whole write or none of it. Reads
  // see the staged write.
  logic        stage_go;
  logic [9:0]  stage_index;
  logic [31:0] stage_data;
  logic [3:0]  stage_strobe;

  always_ff @(posedge axi_clk) begin
    stage_go     <= write_ok & ~reset_seen;
    stage_index  <= write_index;
    stage_data   <= write_data;
    stage_strobe <= write_strobe;
  end

  // DIRECT WRITES
  logic write_irq_status;
  logic write_irq_enable;

  assign write_irq_status = write_ok & (write_index == INDEX_IRQ_STATUS);
  assign write_irq_enable = write_ok & (write_index == INDEX_IRQ_ENABLE);

  // STAGED WRITES
  logic write_ctrl;
  logic write_pattern_lo;
  logic write_pattern_hi;
  logic write_prior_weight;
  logic write_llr_scale;
  logic commit_now;
  logic clear_now;

  assign write_ctrl         = stage_go & (stage_index == INDEX_CTRL) & stage_strobe[0];
  assign write_pattern_lo   = stage_go & (stage_index == INDEX_PATTERN_LO);
  assign write_pattern_hi   = stage_go & (stage_index == INDEX_PATTERN_HI);
  assign write_prior_weight = stage_go & (stage_index == INDEX_PRIOR_WEIGHT);
  assign write_llr_scale    = stage_go & (stage_index == INDEX_LLR_SCALE) & stage_strobe[0];
  assign commit_now         = stage_go & (stage_index == INDEX_COMMAND) & stage_strobe[0] & stage_data[0];
  assign clear_now          = stage_go & (stage_index == INDEX_COMMAND) & stage_strobe[0] & stage_data[1];

  // CONFIGURATION
  logic [31:0] pattern_lo;
  logic [31:0] pattern_hi;
  logic [19:0] prior_weight;
  logic [4:0]  llr_scale;
  logic [31:0] pattern_lo_view;          // with the staged write
  logic [31:0] pattern_hi_view;
  logic [19:0] prior_weight_view;
  logic [4:0]  llr_scale_view;
  logic        ctrl_enable_view;
  logic [2:0]  irq_enable;
  logic [31:0] prior_weight_word;

  assign pattern_lo_view  = write_pattern_lo ? merge_bytes(pattern_lo, stage_data, stage_strobe) : pattern_lo;
  assign pattern_hi_view  = write_pattern_hi ? merge_bytes(pattern_hi, stage_data, stage_strobe) : pattern_hi;
  assign llr_scale_view   = write_llr_scale ? stage_data[4:0] : llr_scale;
  assign ctrl_enable_view = write_ctrl ? stage_data[0] : ctrl_enable;

  // One 5-bit weight in the low bits of each byte
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      prior_weight_view[5*i +: 5] = (write_prior_weight & stage_strobe[i]) ? stage_data[8*i +: 5] : prior_weight[5*i +: 5];
      prior_weight_word[8*i +: 8] = {3'b000, prior_weight_view[5*i +: 5]};
    end
  end

  always_ff @(posedge axi_clk) begin
    if (reset_seen_delay) begin
      pattern_lo   <= PATTERN_LO_RESET;
      pattern_hi   <= PATTERN_HI_RESET;
      prior_weight <= PRIOR_WEIGHT_RESET;
      llr_scale    <= LLR_SCALE_RESET;
    end else begin
      pattern_lo   <= pattern_lo_view;
      pattern_hi   <= pattern_hi_view;
      prior_weight <= prior_weight_view;
      llr_scale    <= llr_scale_view;
    end
  end

  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      irq_enable <= 3'b000;
    end else if (write_irq_enable & write_strobe[0]) begin
      irq_enable <= write_data[2:0];
    end
  end

  // REGISTERS READ BY THE CORE
  always_ff @(posedge axi_clk) begin
    if (reset_seen_delay) begin
      ctrl_enable         <= 1'b0;
      commit_toggle       <= 1'b0;
      clear_toggle        <= 1'b0;
      commit_pattern      <= {PATTERN_HI_RESET, PATTERN_LO_RESET};
      commit_prior_weight <= PRIOR_WEIGHT_RESET;
      commit_llr_scale    <= LLR_SCALE_RESET;
    end else begin
      ctrl_enable <= ctrl_enable_view;
      if (commit_now) begin
        commit_pattern      <= {pattern_hi, pattern_lo};
        commit_prior_weight <= prior_weight;
        commit_llr_scale    <= llr_scale;
        commit_toggle       <= ~commit_toggle;
      end
      if (clear_now) begin
        clear_toggle <= ~clear_toggle;
      end
    end
  end

  // CORE EVENTS
  // The toggles are clk registers read as a related clock. The reference
  // copies follow them in every cycle, so while either side is in reset a
  // change is absorbed and never reported later.
  logic       done_reference;
  logic       dropped_reference;
  logic       truncated_reference;
  logic       events_blocked;
  logic [2:0] events;

  always_ff @(posedge axi_clk) begin
    done_reference      <= done_toggle;
    dropped_reference   <= dropped_toggle;
    truncated_reference <= truncated_toggle;
  end

  assign events_blocked = axi_reset_flag | core_in_reset;
  assign events[0] = (done_toggle != done_reference) & ~events_blocked;
  assign events[1] = (dropped_toggle != dropped_reference) & ~events_blocked;
  assign events[2] = (truncated_toggle != truncated_reference) & ~events_blocked;

  // INTERRUPT
  // A new event wins over a clear of the same bit in the same cycle.
  logic [2:0] irq_status;
  logic [2:0] irq_status_cleared;
  logic [2:0] irq_status_next;
  logic [2:0] irq_enable_next;

  assign irq_status_cleared = (write_irq_status & write_strobe[0]) ? write_data[2:0] : 3'b000;
  assign irq_status_next    = (irq_status & ~irq_status_cleared) | events;
  assign irq_enable_next    = (write_irq_enable & write_strobe[0]) ? write_data[2:0] : irq_enable;

  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      irq_status <= 3'b000;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // READ CHANNEL
  // Read data is taken on the edge that accepts the address, so a read meets
  // the value from before a write that completes on the same edge.
  logic        read_accept;
  logic [9:0]  read_index;
  logic        read_refused;
  logic [31:0] read_value;
  logic        read_response_next;
  logic [31:0] status_word;

  assign read_accept        = s_axi_arvalid & s_axi_arready;
  assign read_index         = s_axi_araddr[11:2];
  assign read_refused       = ~mapped(s_axi_araddr);
  assign read_response_next = read_accept | (s_axi_rvalid & ~s_axi_rready);

  assign status_word = {22'd0,
                        (commit_toggle != commit_ack_toggle) | commit_now,
                        status_bank_state,
                        status_pass,
                        status_busy,
                        core_in_reset};

  always_comb begin
    read_value = 32'd0;
    if (!read_refused) begin
      case (read_index)
        INDEX_ID:           read_value = ID_VALUE;
        INDEX_CTRL:         read_value = {31'd0, ctrl_enable_view};
        INDEX_STATUS:       read_value = status_word;
        INDEX_IRQ_STATUS:   read_value = {29'd0, irq_status};
        INDEX_IRQ_ENABLE:   read_value = {29'd0, irq_enable};
        INDEX_BLOCKS:       read_value = {16'd0, count_blocks};
        INDEX_DROPPED:      read_value = {16'd0, count_dropped};
        INDEX_TRUNCATED:    read_value = {16'd0, count_truncated};
        INDEX_PASS_CYCLES:  read_value = {16'd0, pass_cycles_max};
        INDEX_BLOCK_CYCLES: read_value = {16'd0, block_cycles};
        INDEX_PATTERN_LO:   read_value = pattern_lo_view;
        INDEX_PATTERN_HI:   read_value = pattern_hi_view;
        INDEX_PRIOR_WEIGHT: read_value = prior_weight_word;
        INDEX_LLR_SCALE:    read_value = {27'd0, llr_scale_view};
        default:            read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= RESPONSE_OKAY;
      s_axi_rdata   <= 32'd0;
    end else begin
      s_axi_arready <= ~axi_reset_flag & ~read_response_next;
      s_axi_rvalid  <= read_response_next;
      if (read_accept) begin
        s_axi_rresp <= read_refused ? RESPONSE_SLVERR : RESPONSE_OKAY;
        s_axi_rdata <= read_value;
      end
    end
  end

endmodule
