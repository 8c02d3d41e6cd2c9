// ============================================================================
// csu_reset_sync.sv      Two-stage reset synchronizer, held off in scan
// ============================================================================

module csu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // The pin is data only, so assertion and release are both synchronous and
  // a pin held low while shifting cannot clear the chain.
  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2 | scan_mode;

endmodule
