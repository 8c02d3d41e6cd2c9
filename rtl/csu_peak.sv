// ============================================================================
// csu_peak.sv            Peak search, interpolation and phase of a chirp
// ============================================================================

module csu_peak (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic [3:0]         slot,
  input  logic [4:0]         bin_count,

  output logic               rd_req,
  output logic [7:0]         rd_addr,
  input  logic               rd_grant,
  input  logic               rd_valid,
  input  logic signed [31:0] rd_i,
  input  logic signed [31:0] rd_q,

  output logic               done,
  output logic [4:0]         peak_bin,
  output logic signed [15:0] peak_frac,
  output logic [15:0]        peak_phase
);

  // ==========================================================================
  // History reads
  // ==========================================================================

  // The B words of the slot are read in order for the search, then the peak
  // word is read once more for the phase, so its components need not be
  // carried along the magnitude pipeline.
  logic       last_request;
  logic       fetching;
  logic       scan_done;
  logic [3:0] peak_index;

  assign last_request = {1'b0, rd_addr[3:0]} == bin_count - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
    end else if (start || scan_done) begin
      rd_req <= 1'b1;
    end else if (rd_grant && (last_request || fetching)) begin
      rd_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rd_addr <= {slot, 4'd0};
    end else if (scan_done) begin
      rd_addr[3:0] <= peak_index;
    end else if (rd_grant) begin
      rd_addr[3:0] <= rd_addr[3:0] + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching <= 1'b0;
    end else if (scan_done) begin
      fetching <= 1'b1;
    end else if (rd_valid) begin
      fetching <= 1'b0;
    end
  end

  // ==========================================================================
  // Magnitude pipeline
  // ==========================================================================

  logic               valid_abs;
  logic               valid_order;
  logic               valid_mag;
  logic               load;
  logic               negate_q;
  logic [31:0]        abs_i;
  logic signed [32:0] abs_q;
  logic               sign_i;
  logic [31:0]        order_big;
  logic [31:0]        order_small;
  logic [31:0]        mag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_abs   <= 1'b0;
      valid_order <= 1'b0;
      valid_mag   <= 1'b0;
      load        <= 1'b0;
    end else begin
      valid_abs   <= rd_valid && !fetching;
      valid_order <= valid_abs;
      valid_mag   <= valid_order;
      load        <= rd_valid && fetching;
    end
  end

  // Absolute values
  // For the peak word the Q negator follows the sign of I instead, which
  // turns the vector into the right half plane for the CORDIC.
  assign negate_q = fetching ? rd_i[31] : rd_q[31];

  always_ff @(posedge clk) begin
    abs_i  <= rd_i[31] ? -rd_i : rd_i;
    abs_q  <= negate_q ? -{rd_q[31], rd_q} : {rd_q[31], rd_q};
    sign_i <= rd_i[31];
  end

  // Larger and smaller component
  always_ff @(posedge clk) begin
    order_big   <= abs_q[31:0] > abs_i ? abs_q[31:0] : abs_i;
    order_small <= abs_q[31:0] > abs_i ? abs_i : abs_q[31:0];
  end

  // Magnitude estimate
  // Both components are at most 2**31, so the sum stays below 2**32.
  always_ff @(posedge clk) begin
    mag <= order_big + (order_small >> 2) + (order_small >> 3);
  end

  // ==========================================================================
  // Peak search
  // ==========================================================================

  logic [3:0]  scan_bin;
  logic        scan_last;
  logic        new_peak;
  logic        after_peak;
  logic [31:0] mag_prev;
  logic [31:0] mag_left;
  logic [31:0] mag_peak;
  logic [31:0] mag_right;

  assign new_peak  = scan_bin == 4'd0 || mag > mag_peak;
  assign scan_last = valid_mag && {1'b0, scan_bin} == bin_count - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_bin  <= 4'd0;
      scan_done <= 1'b0;
    end else begin
      scan_done <= scan_last;
      if (start) begin
        scan_bin <= 4'd0;
      end else if (valid_mag) begin
        scan_bin <= scan_bin + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_mag) begin
      mag_prev   <= mag;
      after_peak <= new_peak;
      if (after_peak) begin
        mag_right <= mag;
      end
      if (new_peak) begin
        mag_left   <= mag_prev;
        mag_peak   <= mag;
        peak_index <= scan_bin;
      end
    end
  end

  // ==========================================================================
  // Interpolation and phase
  // ==========================================================================

  logic        running;
  logic        step;
  logic        finish;
  logic [3:0]  iteration;
  logic        interior;
  logic [32:0] rise;
  logic [31:0] fall;
  logic [31:0] spread;
  logic [32:0] curvature;
  logic        frac_negative;
  logic [14:0] quotient;
  logic [15:0] angle;

  // Each iteration takes two cycles, because the CORDIC registers its
  // shifted operands before the add.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      step      <= 1'b0;
      finish    <= 1'b0;
      iteration <= 4'd0;
    end else begin
      finish <= running && step && iteration == 4'd14;
      if (load) begin
        running   <= 1'b1;
        step      <= 1'b0;
        iteration <= 4'd0;
      end else if (running) begin
        step <= !step;
        if (step) begin
          running   <= iteration != 4'd14;
          iteration <= iteration + 4'd1;
        end
      end
    end
  end

  // Divider operands
  // The peak is the first maximum, so |u| <= v/2 and the quotient never
  // exceeds 16384. The clamp and the v = 0 case cannot occur and are left out.
  assign rise      = {1'b0, mag_right} - {1'b0, mag_left};
  assign fall      = mag_left - mag_right;
  assign spread    = rise[32] ? fall : rise[31:0];
  assign curvature = {mag_peak, 1'b0} - {1'b0, mag_left} - {1'b0, mag_right};

  always_ff @(posedge clk) begin
    if (load) begin
      frac_negative <= rise[32];
    end
  end

  csu_peak_divider divider (
    .clk      (clk),
    .load     (load),
    .run      (running && step),
    .dividend (spread),
    .divisor  (curvature),
    .quotient (quotient)
  );

  csu_peak_cordic cordic (
    .clk       (clk),
    .load      (load),
    .run       (running),
    .step      (step),
    .iteration (iteration),
    .x_start   ({3'd0, abs_i}),
    .y_start   ({{2{abs_q[32]}}, abs_q}),
    .z_start   ({sign_i, 15'd0}),
    .angle     (angle)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  assign interior = peak_index != 4'd0 && {1'b0, peak_index} != bin_count - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done       <= 1'b0;
      peak_bin   <= 5'd0;
      peak_frac  <= 16'sd0;
      peak_phase <= 16'd0;
    end else begin
      done <= finish;
      if (finish) begin
        peak_bin   <= {1'b0, peak_index};
        peak_frac  <= !interior ? 16'sd0 : frac_negative ? -{1'b0, quotient} : {1'b0, quotient};
        peak_phase <= angle;
      end
    end
  end

endmodule
