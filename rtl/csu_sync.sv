// ============================================================================
// csu_sync.sv            Two-stage synchronizer of independent bits
// ============================================================================

module csu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  // No reset on the stages. Every reset is longer than two cycles of the
  // receiving clock, so they already show the source's state when the logic
  // behind them leaves reset.
  always_ff @(posedge clk) begin
    stage1 <= d;
    q      <= stage1;
  end

endmodule
