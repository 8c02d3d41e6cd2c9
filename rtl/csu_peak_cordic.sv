// ============================================================================
// csu_peak_cordic.sv     Vectoring CORDIC for the peak phase
// ============================================================================

module csu_peak_cordic (
  input  logic               clk,
  input  logic               load,
  input  logic               run,
  input  logic               step,
  input  logic [3:0]         iteration,
  input  logic signed [34:0] x_start,
  input  logic signed [34:0] y_start,
  input  logic [15:0]        z_start,
  output logic [15:0]        angle
);

  logic signed [34:0] x;
  logic signed [34:0] y;
  logic signed [34:0] x_shifted;
  logic signed [34:0] y_shifted;
  logic [15:0]        arctan;
  logic [15:0]        arctan_held;

  // Shifted operands
  // The barrel shift and the 35-bit add do not fit one cycle at ss, so the
  // shifted operands are registered first.
  always_ff @(posedge clk) begin
    if (run && !step) begin
      x_shifted   <= x >>> iteration;
      y_shifted   <= y >>> iteration;
      arctan_held <= arctan;
    end
  end

  // Arctangent table, 2**16 per turn
  always_comb begin
    case (iteration)
      4'd0:    arctan = 16'd8192;
      4'd1:    arctan = 16'd4836;
      4'd2:    arctan = 16'd2555;
      4'd3:    arctan = 16'd1297;
      4'd4:    arctan = 16'd651;
      4'd5:    arctan = 16'd326;
      4'd6:    arctan = 16'd163;
      4'd7:    arctan = 16'd81;
      4'd8:    arctan = 16'd41;
      4'd9:    arctan = 16'd20;
      4'd10:   arctan = 16'd10;
      4'd11:   arctan = 16'd5;
      4'd12:   arctan = 16'd3;
      4'd13:   arctan = 16'd1;
      4'd14:   arctan = 16'd1;
      default: arctan = 16'd0;
    endcase
  end

  // Rotation steps
  // The sixteenth step adds an angle of zero, so it is not run and the angle
  // is final after iteration 14.
  always_ff @(posedge clk) begin
    if (load) begin
      x     <= x_start;
      y     <= y_start;
      angle <= z_start;
    end else if (run && step) begin
      if (!y[34]) begin
        x     <= x + y_shifted;
        y     <= y - x_shifted;
        angle <= angle + arctan_held;
      end else begin
        x     <= x - y_shifted;
        y     <= y + x_shifted;
        angle <= angle - arctan_held;
      end
    end
  end

endmodule
