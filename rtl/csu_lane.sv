// ============================================================================
// csu_lane.sv            Zoom lane with oscillator and accumulators
// ============================================================================

module csu_lane #(
  parameter int MULT_STAGES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [9:0]         bin_offset,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic               bin_valid,
  output logic signed [31:0] bin_i,
  output logic signed [31:0] bin_q
);

  // ==========================================================================
  // Local copy of the broadcast sample
  // ==========================================================================

  logic               sample_valid;
  logic               sample_first;
  logic               sample_last;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic [9:0]         offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last  <= 1'b0;
    end else begin
      sample_valid <= in_valid;
      sample_first <= in_first;
      sample_last  <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= in_i;
    sample_q <= in_q;
  end

  // Offset of the pass, taken with sample 0
  always_ff @(posedge clk) begin
    if (in_first) begin
      offset <= bin_offset;
    end
  end

  // ==========================================================================
  // Oscillator phase
  // ==========================================================================

  // Phase k * (n - 512) starts at 512 * k mod 1024 for sample 0
  logic               phase_valid;
  logic               phase_first;
  logic               phase_last;
  logic signed [15:0] phase_i;
  logic signed [15:0] phase_q;
  logic [9:0]         phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      phase_first <= 1'b0;
      phase_last  <= 1'b0;
    end else begin
      phase_valid <= sample_valid;
      phase_first <= sample_first;
      phase_last  <= sample_last;
    end
  end

  always_ff @(posedge clk) begin
    phase_i <= sample_i;
    phase_q <= sample_q;
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      if (sample_first) begin
        phase <= {offset[0], 9'd0};
      end else begin
        phase <= phase + offset;
      end
    end
  end

  // ==========================================================================
  // Quarter-wave lookup and quadrant
  // ==========================================================================

  logic signed [15:0] table_sine;
  logic signed [15:0] table_cosine;
  logic [1:0]         quadrant;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  csu_lane_rom rom (
    .index  (phase[7:0]),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  assign quadrant = phase[9:8];

  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine = table_cosine;
        sine   = table_sine;
      end
      2'd1: begin
        cosine = -table_sine;
        sine   = table_cosine;
      end
      2'd2: begin
        cosine = -table_cosine;
        sine   = -table_sine;
      end
      default: begin
        cosine = table_sine;
        sine   = -table_cosine;
      end
    endcase
  end

  // ==========================================================================
  // Multiplier operands
  // ==========================================================================

  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [15:0] operand_cosine;
  logic signed [15:0] operand_sine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last  <= 1'b0;
    end else begin
      operand_valid <= phase_valid;
      operand_first <= phase_first;
      operand_last  <= phase_last;
    end
  end

  always_ff @(posedge clk) begin
    operand_i      <= phase_i;
    operand_q      <= phase_q;
    operand_cosine <= cosine;
    operand_sine   <= sine;
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  logic signed [31:0] multiply_i_cosine;
  logic signed [31:0] multiply_q_sine;
  logic signed [31:0] multiply_q_cosine;
  logic signed [31:0] multiply_i_sine;

  csu_mult #(.WA(16), .WB(16), .STAGES(MULT_STAGES)) mult_i_cosine (
    .clk (clk),
    .a   (operand_i),
    .b   (operand_cosine),
    .p   (multiply_i_cosine)
  );

  csu_mult #(.WA(16), .WB(16), .STAGES(MULT_STAGES)) mult_q_sine (
    .clk (clk),
    .a   (operand_q),
    .b   (operand_sine),
    .p   (multiply_q_sine)
  );

  csu_mult #(.WA(16), .WB(16), .STAGES(MULT_STAGES)) mult_q_cosine (
    .clk (clk),
    .a   (operand_q),
    .b   (operand_cosine),
    .p   (multiply_q_cosine)
  );

  csu_mult #(.WA(16), .WB(16), .STAGES(MULT_STAGES)) mult_i_sine (
    .clk (clk),
    .a   (operand_i),
    .b   (operand_sine),
    .p   (multiply_i_sine)
  );

  // Control follows the multiplier latency
  logic [MULT_STAGES-1:0] pipe_valid;
  logic [MULT_STAGES-1:0] pipe_first;
  logic [MULT_STAGES-1:0] pipe_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_first <= '0;
      pipe_last  <= '0;
    end else begin
      pipe_valid[0] <= operand_valid;
      pipe_first[0] <= operand_first;
      pipe_last[0]  <= operand_last;
      for (int s = 1; s < MULT_STAGES; s++) begin
        pipe_valid[s] <= pipe_valid[s-1];
        pipe_first[s] <= pipe_first[s-1];
        pipe_last[s]  <= pipe_last[s-1];
      end
    end
  end

  logic signed [31:0] product_i_cosine;
  logic signed [31:0] product_q_sine;
  logic signed [31:0] product_q_cosine;
  logic signed [31:0] product_i_sine;

  always_ff @(posedge clk) begin
    product_i_cosine <= multiply_i_cosine;
    product_q_sine   <= multiply_q_sine;
    product_q_cosine <= multiply_q_cosine;
    product_i_sine   <= multiply_i_sine;
  end

  // ==========================================================================
  // Complex sum
  // ==========================================================================

  logic               term_valid;
  logic               term_first;
  logic               term_last;
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic signed [25:0] term_i;
  logic signed [25:0] term_q;

  assign sum_i = 33'(product_i_cosine) + 33'(product_q_sine);
  assign sum_q = 33'(product_q_cosine) - 33'(product_i_sine);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last  <= 1'b0;
    end else begin
      term_valid <= pipe_valid[MULT_STAGES-1];
      term_first <= pipe_first[MULT_STAGES-1];
      term_last  <= pipe_last[MULT_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    term_i <= sum_i[32:7];
    term_q <= sum_q[32:7];
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  logic signed [35:0] acc_i;
  logic signed [35:0] acc_q;
  logic signed [35:0] acc_next_i;
  logic signed [35:0] acc_next_q;

  assign acc_next_i = (term_first ? 36'sd0 : acc_i) + 36'(term_i);
  assign acc_next_q = (term_first ? 36'sd0 : acc_q) + 36'(term_q);

  always_ff @(posedge clk) begin
    if (term_valid) begin
      acc_i <= acc_next_i;
      acc_q <= acc_next_q;
    end
  end

  // ==========================================================================
  // Bin
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= term_valid & term_last;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid && term_last) begin
      bin_i <= acc_next_i[35:4];
      bin_q <= acc_next_q[35:4];
    end
  end

endmodule
