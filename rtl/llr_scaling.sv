// Extrinsic LLRs from APP LLRs, gathered into words for the extrinsic memory.
module llr_scaling #(
  parameter int WINDOW_LENGTH = 32
) (
  input  logic        clk,               // gated with the detector
  input  logic        rst_n,
  input  logic        pass_start,        // pulse
  input  logic [4:0]  llr_scale,
  input  logic        app0_valid,
  input  logic [10:0] app0_index,
  input  logic signed [19:0] app0_llr,
  input  logic signed [7:0]  app0_prior,
  input  logic        app1_valid,
  input  logic [10:0] app1_index,
  input  logic signed [19:0] app1_llr,
  input  logic signed [7:0]  app1_prior,
  // EXTRINSIC MEMORY PORT 0
  output logic        mem_en,
  output logic [8:0]  mem_addr,
  output logic [31:0] mem_wdata,
  output logic [9:0]  words_written      // words 0 to words_written-1 are written
);

  localparam int L           = WINDOW_LENGTH;
  localparam int REMAINDER   = 2048 % L;
  localparam int TAIL_BITS   = (REMAINDER == 0) ? L : REMAINDER;
  localparam int TAIL_START  = 2048 - TAIL_BITS;
  localparam int WINDOW_WORDS = L / 4;
  localparam int TAIL_WORDS   = TAIL_BITS / 4;

  // Lane 0 carries every window but the last, each from its top bit down,
  // and lane 1 the last window, so a word is complete at a bit 4w.
  logic               app_valid [2];
  logic [10:0]        app_index [2];
  logic signed [19:0] app_llr [2];
  logic signed [7:0]  app_prior [2];

  assign app_valid[0] = app0_valid;
  assign app_index[0] = app0_index;
  assign app_llr[0]   = app0_llr;
  assign app_prior[0] = app0_prior;
  assign app_valid[1] = app1_valid;
  assign app_index[1] = app1_index;
  assign app_llr[1]   = app1_llr;
  assign app_prior[1] = app1_prior;

  // SCALING AND WORD ASSEMBLY
  // Three steps: extrinsic value, rounded product, clamp.
  logic               extrinsic_valid [2];
  logic signed [20:0] extrinsic [2];       // A - 2u
  logic [10:0]        extrinsic_index [2];
  logic               product_valid [2];
  logic signed [26:0] product [2];         // x S + 8
  logic [10:0]        product_index [2];
  logic               byte_valid [2];
  logic [7:0]         scaled [2];
  logic [10:0]        byte_index [2];
  logic [23:0]        upper_bytes [2];     // bits 4w+3 to 4w+1 of the word being gathered
  logic               word_ready [2];
  logic [31:0]        word_data [2];
  logic [8:0]         word_address [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [22:0] rounded;

    assign rounded = product[lane][26:4];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        extrinsic_valid[lane] <= 1'b0;
        product_valid[lane]   <= 1'b0;
        byte_valid[lane]      <= 1'b0;
      end else if (pass_start) begin
        extrinsic_valid[lane] <= 1'b0;
        product_valid[lane]   <= 1'b0;
        byte_valid[lane]      <= 1'b0;
      end else begin
        extrinsic_valid[lane] <= app_valid[lane];
        product_valid[lane]   <= extrinsic_valid[lane];
        byte_valid[lane]      <= product_valid[lane];
      end
    end

    always_ff @(posedge clk) begin
      extrinsic[lane]       <= 21'(app_llr[lane]) - 21'(app_prior[lane] <<< 1);
      extrinsic_index[lane] <= app_index[lane];
      product[lane]         <= 27'(extrinsic[lane]) * $signed({1'b0, llr_scale}) + 27'sd8;
      product_index[lane]   <= extrinsic_index[lane];
      byte_index[lane]      <= product_index[lane];
      if (rounded > 23'sd127) begin
        scaled[lane] <= 8'sd127;
      end else if (rounded < -23'sd127) begin
        scaled[lane] <= -8'sd127;
      end else begin
        scaled[lane] <= 8'(rounded);
      end
    end

    always_ff @(posedge clk) begin
      if (byte_valid[lane]) begin
        case (byte_index[lane][1:0])
          2'd1:    upper_bytes[lane][7:0]   <= scaled[lane];
          2'd2:    upper_bytes[lane][15:8]  <= scaled[lane];
          2'd3:    upper_bytes[lane][23:16] <= scaled[lane];
          default: ;
        endcase
      end
    end

    assign word_ready[lane]   = byte_valid[lane] & (byte_index[lane][1:0] == 2'd0);
    assign word_data[lane]    = {upper_bytes[lane], scaled[lane]};
    assign word_address[lane] = byte_index[lane][10:2];
  end

  // WRITE SELECT
  // Both lanes can finish a word in the same cycle, and a lane finishes at
  // most one word in four cycles, so one held word is enough.
  logic        held_valid;
  logic        held_lane;
  logic [8:0]  held_address;
  logic [31:0] held_data;
  logic        write_lane;
  logic        write_request;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        hold_request;
  logic        hold_lane;

  always_comb begin
    write_request = 1'b1;
    write_lane    = held_lane;
    write_address = held_address;
    write_data    = held_data;
    hold_request  = word_ready[0] & word_ready[1];
    hold_lane     = 1'b1;
    if (held_valid) begin
      hold_request = word_ready[0] | word_ready[1];
      hold_lane    = word_ready[1];
    end else if (word_ready[0]) begin
      write_lane    = 1'b0;
      write_address = word_address[0];
      write_data    = word_data[0];
    end else if (word_ready[1]) begin
      write_lane    = 1'b1;
      write_address = word_address[1];
      write_data    = word_data[1];
    end else begin
      write_request = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (pass_start) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= hold_request;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_request) begin
      held_lane    <= hold_lane;
      held_address <= word_address[hold_lane];
      held_data    <= word_data[hold_lane];
    end
  end

  // MEMORY PORT REGISTERS
  logic mem_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
    end else if (pass_start) begin
      mem_en <= 1'b0;
    end else begin
      mem_en <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    mem_lane  <= write_lane;
    mem_addr  <= write_address;
    mem_wdata <= write_data;
  end

  // WRITTEN PREFIX
  // A window is complete when its lane has written all of its words, and
  // lane 0 completes its windows in order. The count follows the port
  // registers, so a word is counted from the cycle after its write.
  logic [9:0] window_prefix;
  logic [9:0] next_prefix;
  logic [3:0] window_count;
  logic [3:0] tail_count;
  logic       tail_done;
  logic       next_tail_done;
  logic       window_complete;
  logic       tail_complete;

  assign window_complete = mem_en & ~mem_lane & (window_count == 4'(WINDOW_WORDS - 1));
  assign tail_complete   = mem_en & mem_lane & (tail_count == 4'(TAIL_WORDS - 1));
  assign next_prefix     = window_complete ? window_prefix + 10'(WINDOW_WORDS) : window_prefix;
  assign next_tail_done  = tail_done | tail_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_prefix <= 10'd0;
      window_count  <= 4'd0;
      tail_count    <= 4'd0;
      tail_done     <= 1'b0;
      words_written <= 10'd0;
    end else if (pass_start) begin
      window_prefix <= 10'd0;
      window_count  <= 4'd0;
      tail_count    <= 4'd0;
      tail_done     <= 1'b0;
      words_written <= 10'd0;
    end else begin
      window_prefix <= next_prefix;
      tail_done     <= next_tail_done;
      if (mem_en && !mem_lane) begin
        window_count <= window_complete ? 4'd0 : window_count + 4'd1;
      end
      if (mem_en && mem_lane) begin
        tail_count <= tail_count + 4'd1;
      end
      if (next_tail_done && (next_prefix == 10'(TAIL_START / 4))) begin
        words_written <= 10'd512;
      end else begin
        words_written <= next_prefix;
      end
    end
  end

endmodule
