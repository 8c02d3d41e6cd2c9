// ============================================================================
// csu_center_sram_model.sv   Read port of an SRAM wrapper for tests
// ============================================================================

module csu_center_sram_model #(
  parameter int    WORDS   = 512,
  parameter int    AW      = 9,
  parameter string CONTENT = "memory"
) (
  input  logic          clk,
  input  logic          en,
  input  logic [AW-1:0] addr,
  output logic [31:0]   rdata
);

  logic [31:0]   memory [WORDS];
  logic          taken;
  logic [AW-1:0] taken_addr;

  // Contents from the file named by +CONTENT=
  initial begin
    string file;
    if ($value$plusargs({CONTENT, "=%s"}, file)) begin
      $readmemh(file, memory);
    end else begin
      $display("FAIL missing +%s", CONTENT);
      $finish;
    end
  end

  // Address taken at the end of the enable cycle, data captured one cycle later
  always_ff @(posedge clk) begin
    taken      <= en;
    taken_addr <= addr;
    if (taken) begin
      rdata <= memory[taken_addr];
    end
  end

endmodule
