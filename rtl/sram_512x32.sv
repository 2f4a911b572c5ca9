// One 512x32 1RW+1R macro with a capture register on each read port.
module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  // PORT 0, READ AND WRITE
  input  logic        en0,
  input  logic        we0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,     // data of a read requested two cycles earlier
  // PORT 1, READ
  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        read0_pending;
  logic        read1_pending;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~en0),
    .web0   (~we0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (~en1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // READ PENDING FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_pending <= 1'b0;
      read1_pending <= 1'b0;
    end else begin
      read0_pending <= en0 & ~we0;
      read1_pending <= en1;
    end
  end

  // CAPTURE REGISTERS
  // Read data is valid only from the falling edge to just after the next
  // rising edge, so it is captured at that rising edge beside the macro.
  always_ff @(posedge clk) begin
    if (read0_pending) begin
      rdata0 <= dout0;
    end
    if (read1_pending) begin
      rdata1 <= dout1;
    end
  end

endmodule
