// ============================================================================
// csu_peak_divider.sv    Restoring divider for the peak fraction
// ============================================================================

module csu_peak_divider (
  input  logic        clk,
  input  logic        load,
  input  logic        run,
  input  logic [31:0] dividend,
  input  logic [32:0] divisor,
  output logic [14:0] quotient
);

  // Fifteen steps give floor(dividend * 2**14 / divisor), which is
  // floor(|u| * 2**15 / v) with v = 2 * divisor. The dividend must not exceed
  // twice the divisor.
  logic [33:0] remainder;
  logic [32:0] divisor_held;
  logic [34:0] trial;

  assign trial = {1'b0, remainder} - {2'd0, divisor_held};

  always_ff @(posedge clk) begin
    if (load) begin
      remainder    <= {2'd0, dividend};
      divisor_held <= divisor;
    end else if (run) begin
      remainder <= trial[34] ? remainder << 1 : trial[33:0] << 1;
      quotient  <= {quotient[13:0], !trial[34]};
    end
  end

endmodule
