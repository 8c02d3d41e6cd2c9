// ============================================================================
// csu_sram_512x32.sv     512x32 two-port SRAM with read capture
// ============================================================================

module csu_sram_512x32 (
  input  logic        clk,
  input  logic        en0,
  input  logic        we0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        read0_pending;
  logic        read1_pending;

  sky130_sram_2kbyte_1rw1r_32x512_8 sram (
    .clk0   (clk),
    .csb0   (!en0),
    .web0   (!we0),
    .wmask0 (4'b1111),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (!en1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // Read capture
  // The macro drives dout after the falling edge and leaves it unknown in
  // cycles without a read, so each capture register loads only on the edge
  // that ends the cycle after an enabled read.
  always_ff @(posedge clk) begin
    read0_pending <= en0 & !we0;
    read1_pending <= en1;
  end

  always_ff @(posedge clk) begin
    if (read0_pending)
      rdata0 <= dout0;
    if (read1_pending)
      rdata1 <= dout1;
  end

endmodule
