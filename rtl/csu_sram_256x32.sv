// ============================================================================
// csu_sram_256x32.sv     256x32 SRAM, port 0 only, with read capture
// ============================================================================

module csu_sram_256x32 (
  input  logic        clk,
  input  logic        en0,
  input  logic        we0,
  input  logic [7:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0
);

  logic [31:0] dout0;
  logic        read0_pending;

  // Port 1 tied off
  // Its clock is held low so that the pin is not a sink of the clock tree.
  sky130_sram_1kbyte_1rw1r_32x256_8 sram (
    .clk0   (clk),
    .csb0   (!en0),
    .web0   (!we0),
    .wmask0 (4'b1111),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  // Read capture
  always_ff @(posedge clk) begin
    read0_pending <= en0 & !we0;
  end

  always_ff @(posedge clk) begin
    if (read0_pending)
      rdata0 <= dout0;
  end

endmodule
