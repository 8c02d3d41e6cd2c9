// ============================================================================
// csu_tracker.sv         Chirp tracker, NCO set-up and state update
// ============================================================================

module csu_tracker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [2:0]  lanes,
  input  logic [31:0] chirp_rate,
  input  logic [31:0] gain_tf,
  input  logic [31:0] gain_tp,
  input  logic [31:0] gain_sf,
  input  logic [31:0] gain_sp,
  input  logic [31:0] gain_nf,
  input  logic [31:0] gain_np,

  input  logic [2:0]  state_we,
  input  logic [31:0] state_wdata,
  input  logic        clear_prev,

  input  logic        prep_start,
  input  logic [95:0] applied,
  output logic        prep_done,
  output logic [35:0] nco_phase0,
  output logic [35:0] nco_freq0,
  output logic [35:0] nco_slope,

  input  logic        upd_start,
  input  logic [4:0]  peak_bin,
  input  logic [15:0] peak_frac,
  input  logic [15:0] peak_phase,
  input  logic [31:0] stamp,
  output logic        upd_done,
  output logic [31:0] tau,
  output logic [31:0] sigma,
  output logic [31:0] nu,
  output logic        have_prev,
  output logic [31:0] interval
);

  // ==========================================================================
  // Microsequence
  // ==========================================================================

  // Step 0 is idle. A prepare runs steps 1 to 4 and an update steps 1 to 11.
  // An operand pair complete at the end of step s gives a product in the
  // product register at step s + 3.
  localparam logic [3:0] STEP_IDLE        = 4'd0;

  // Prepare
  localparam logic [3:0] STEP_OFFSET      = 4'd2;
  localparam logic [3:0] STEP_FREQ        = 4'd3;
  localparam logic [3:0] STEP_PHASE       = 4'd4;

  // Update, operand issue
  localparam logic [3:0] STEP_ISSUE_NU    = 4'd1;
  localparam logic [3:0] STEP_ISSUE_TF    = 4'd3;
  localparam logic [3:0] STEP_ISSUE_TP    = 4'd4;
  localparam logic [3:0] STEP_ISSUE_SF    = 4'd5;
  localparam logic [3:0] STEP_ISSUE_SP    = 4'd6;
  localparam logic [3:0] STEP_ISSUE_NF    = 4'd7;
  localparam logic [3:0] STEP_ISSUE_NP    = 4'd8;

  // Update, products in
  localparam logic [3:0] STEP_TAU_FREQ    = 4'd6;
  localparam logic [3:0] STEP_TAU_PHASE   = 4'd7;
  localparam logic [3:0] STEP_SIGMA_FREQ  = 4'd8;
  localparam logic [3:0] STEP_SIGMA_PHASE = 4'd9;
  localparam logic [3:0] STEP_NU_FREQ     = 4'd10;
  localparam logic [3:0] STEP_NU_PHASE    = 4'd11;

  logic [3:0] step;
  logic       updating;
  logic       preparing;
  logic       last_step;
  logic       commit;

  assign preparing = !updating && step != STEP_IDLE;
  assign commit    = updating && step == STEP_NU_PHASE;
  assign last_step = commit || preparing && step == STEP_PHASE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step     <= STEP_IDLE;
      updating <= 1'b0;
    end else if (prep_start) begin
      step     <= 4'd1;
      updating <= 1'b0;
    end else if (upd_start) begin
      step     <= 4'd1;
      updating <= 1'b1;
    end else if (last_step) begin
      step     <= STEP_IDLE;
      updating <= 1'b0;
    end else if (step != STEP_IDLE) begin
      step     <= step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_done <= 1'b0;
      upd_done  <= 1'b0;
    end else begin
      prep_done <= preparing && step == STEP_PHASE;
      upd_done  <= commit;
    end
  end

  // ==========================================================================
  // Offsets from the applied correction
  // ==========================================================================

  // One subtractor forms every offset, one per cycle. A prepare takes
  // tau - tau_a, sigma - sigma_a and nu - nu_a in turn, an update N and then
  // nu - nu_a.
  logic        slope_turn;
  logic [31:0] minuend;
  logic [31:0] subtrahend;
  logic [31:0] difference;
  logic [31:0] interval_next;
  logic [15:0] z_prev;
  logic [31:0] ts_prev;

  // The slope turn is registered so that no step decode sits in front of
  // the subtractor.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slope_turn <= 1'b0;
    end else begin
      slope_turn <= prep_start;
    end
  end

  always_comb begin
    if (prep_start) begin
      minuend    = tau;
      subtrahend = applied[31:0];
    end else if (upd_start) begin
      minuend    = stamp;
      subtrahend = ts_prev;
    end else if (slope_turn) begin
      minuend    = sigma;
      subtrahend = applied[63:32];
    end else begin
      minuend    = nu;
      subtrahend = applied[95:64];
    end
  end

  assign difference = minuend - subtrahend;

  // Without a previous chirp the phase prediction is cleared by a zero
  // operand, and the interval keeps its last value.
  assign interval_next = have_prev ? difference : 32'd0;

  // ==========================================================================
  // Shared multiplier
  // ==========================================================================

  logic signed [31:0] operand_a;
  logic signed [31:0] operand_b;
  logic signed [63:0] mult_p;
  logic [62:15]       product;
  logic [31:0]        freq_error;
  logic [15:0]        phase_error;
  logic [15:0]        phase_error_next;
  logic [15:0]        phase_step;
  logic [5:0]         bin_offset;

  assign bin_offset       = {1'b0, peak_bin} - {2'd0, lanes, 1'b0};
  assign phase_error_next = phase_step - product[35:20];

  always_ff @(posedge clk) begin
    if (prep_start) begin
      operand_a <= chirp_rate;
      operand_b <= difference;
    end else if (upd_start) begin
      operand_b <= interval_next;
    end else if (updating) begin
      case (step)
        STEP_ISSUE_NU: begin
          operand_a <= difference;
        end
        STEP_ISSUE_TF: begin
          operand_a <= gain_tf;
          operand_b <= freq_error;
        end
        STEP_ISSUE_TP: begin
          operand_a <= gain_tp;
          operand_b <= {{16{phase_error_next[15]}}, phase_error_next};
        end
        STEP_ISSUE_SF: begin
          operand_a <= gain_sf;
          operand_b <= freq_error;
        end
        STEP_ISSUE_SP: begin
          operand_a <= gain_sp;
          operand_b <= {{16{phase_error[15]}}, phase_error};
        end
        STEP_ISSUE_NF: begin
          operand_a <= gain_nf;
          operand_b <= freq_error;
        end
        STEP_ISSUE_NP: begin
          operand_a <= gain_np;
          operand_b <= {{16{phase_error[15]}}, phase_error};
        end
        default: begin
        end
      endcase
    end
  end

  csu_mult #(
    .WA     (32),
    .WB     (32),
    .STAGES (2)
  ) mult (
    .clk (clk),
    .a   (operand_a),
    .b   (operand_b),
    .p   (mult_p)
  );

  // Product register
  always_ff @(posedge clk) begin
    product <= mult_p[62:15];
  end

  // ==========================================================================
  // Measurement
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (upd_start) begin
      freq_error <= {bin_offset + {6{peak_frac[15]}}, peak_frac[14:0], 11'd0};
      phase_step <= have_prev ? peak_phase - z_prev : 16'd0;
      z_prev     <= peak_phase;
      ts_prev    <= stamp;
    end
    if (updating && step == STEP_ISSUE_TP) begin
      phase_error <= phase_error_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval <= 32'd0;
    end else if (upd_start && have_prev) begin
      interval <= difference;
    end
  end

  // ==========================================================================
  // NCO set-up
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (slope_turn) begin
      nco_slope <= {{4{difference[31]}}, difference};
    end
    if (preparing && step == STEP_OFFSET) begin
      nco_freq0 <= {{4{difference[31]}}, difference};
    end
    if (preparing && step == STEP_FREQ) begin
      nco_freq0 <= nco_freq0 - product[51:16];
    end
    if (preparing && step == STEP_PHASE) begin
      nco_phase0 <= (nco_slope << 8) - (nco_freq0 << 9) - (nco_slope << 17);
    end
  end

  // ==========================================================================
  // State update
  // ==========================================================================

  // Every sum is formed from the states before the update, and all three
  // states change in the same cycle.
  logic [31:0] addend;
  logic [31:0] term;
  logic [31:0] total;
  logic [31:0] partial;
  logic [31:0] tau_next;
  logic [31:0] sigma_next;

  always_comb begin
    case (step)
      STEP_TAU_FREQ:   addend = tau;
      STEP_SIGMA_FREQ: addend = sigma;
      STEP_NU_FREQ:    addend = nu;
      default:         addend = partial;
    endcase
  end

  assign term  = step[0] ? product[46:15] : product[62:31];
  assign total = addend + term;

  always_ff @(posedge clk) begin
    if (updating) begin
      case (step)
        STEP_TAU_FREQ:    partial    <= total;
        STEP_TAU_PHASE:   tau_next   <= total;
        STEP_SIGMA_FREQ:  partial    <= total;
        STEP_SIGMA_PHASE: sigma_next <= total;
        STEP_NU_FREQ:     partial    <= total;
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tau   <= 32'd0;
      sigma <= 32'd0;
      nu    <= 32'd0;
    end else if (commit) begin
      tau   <= tau_next;
      sigma <= sigma_next;
      nu    <= total;
    end else begin
      if (state_we[0]) begin
        tau <= state_wdata;
      end
      if (state_we[1]) begin
        sigma <= state_wdata;
      end
      if (state_we[2]) begin
        nu <= state_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_prev <= 1'b0;
    end else if (clear_prev) begin
      have_prev <= 1'b0;
    end else if (commit) begin
      have_prev <= 1'b1;
    end
  end

endmodule
