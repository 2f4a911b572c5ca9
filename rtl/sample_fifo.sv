// Dual-clock FIFO of sixteen 17-bit words with Gray-coded pointers.
module sample_fifo (
  // WRITE SIDE
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,             // never while full
  input  logic [16:0] wr_data,
  output logic        full,
  // READ SIDE
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_en,             // never while empty
  output logic [16:0] rd_data,
  output logic        empty
);

  logic [16:0] storage [16];
  logic [4:0]  wr_binary;
  logic [4:0]  wr_binary_next;
  logic [4:0]  wr_gray;
  logic [4:0]  wr_gray_sync;             // in rd_clk
  logic [4:0]  rd_binary;
  logic [4:0]  rd_binary_next;
  logic [4:0]  rd_gray;
  logic [4:0]  rd_gray_sync;             // in wr_clk

  // WRITE POINTER AND STORAGE
  assign wr_binary_next = wr_binary + 5'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= 5'd0;
      wr_gray   <= 5'd0;
    end else if (wr_en) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ {1'b0, wr_binary_next[4:1]};
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      storage[wr_binary[3:0]] <= wr_data;
    end
  end

  // READ POINTER
  assign rd_binary_next = rd_binary + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= 5'd0;
      rd_gray   <= 5'd0;
    end else if (rd_en) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ {1'b0, rd_binary_next[4:1]};
    end
  end

  // The entry at the head was written at least two rd_clk edges before its
  // pointer update arrived, so it is stable whenever it is read.
  assign rd_data = storage[rd_binary[3:0]];

  // POINTER SYNCHRONIZERS
  for (genvar i = 0; i < 5; i++) begin : g_pointer_sync
    sync_2ff u_write_pointer (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_sync[i])
    );

    sync_2ff u_read_pointer (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_sync[i])
    );
  end

  // FLAGS
  assign empty = (rd_gray == wr_gray_sync);
  assign full  = (wr_gray == {~rd_gray_sync[4:3], rd_gray_sync[2:0]});

endmodule
