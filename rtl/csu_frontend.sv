// ============================================================================
// csu_frontend.sv        Sample front end: DC removal, rotation, sum
// ============================================================================

module csu_frontend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic [3:0]  dc_shift,
  input  logic [7:0]  rotate,
  input  logic [95:0] adc_data,
  input  logic        adc_valid,
  input  logic        chirp_start,
  input  logic [15:0] chirp_index,
  output logic        smp_toggle,
  output logic        smp_valid,
  output logic [31:0] smp_word,
  output logic        smp_strobe,
  output logic [15:0] smp_index,
  output logic [31:0] smp_stamp
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic [95:0] adc_data_port;
  logic        adc_valid_port;
  logic        chirp_start_port;
  logic [15:0] chirp_index_port;
  logic        port_live;
  logic        sample_take;
  logic        strobe_take;

  always_ff @(posedge clk) begin
    adc_data_port    <= adc_data;
    adc_valid_port   <= adc_valid;
    chirp_start_port <= chirp_start;
    chirp_index_port <= chirp_index;
  end

  // The port registers have no reset, so the value they hold in the first
  // cycle after release was sampled during reset. port_live masks it.
  always_ff @(posedge clk) begin
    port_live <= rst_n;
  end

  assign sample_take = adc_valid_port & port_live;
  assign strobe_take = chirp_start_port & port_live;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [3:0] dc_shift_smp;
  logic [7:0] rotate_smp;

  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      dc_shift_smp <= 4'd8;
      rotate_smp   <= 8'd0;
    end else begin
      dc_shift_smp <= dc_shift;
      rotate_smp   <= rotate;
    end
  end

  // ==========================================================================
  // DC removal
  // ==========================================================================

  logic signed [12:0] centered_reg [8];
  logic               valid_centered;
  logic               strobe_centered;
  logic        [15:0] index_hold;

  // Component 2c is I and 2c+1 is Q of channel c
  for (genvar k = 0; k < 8; k++) begin : component
    logic signed [11:0] sample;
    logic signed [12:0] offset;
    logic signed [12:0] centered;
    logic signed [24:0] scaled;
    logic signed [24:0] step;
    logic signed [24:0] estimate;

    assign sample   = adc_data_port[12*k +: 12];
    assign offset   = estimate[24:12];
    assign centered = sample - offset;
    assign scaled   = {centered, 12'd0};
    assign step     = scaled >>> dc_shift_smp;

    always_ff @(posedge clk) begin
      if (!rst_n)
        estimate <= '0;
      else if (sample_take)
        estimate <= estimate + step;
    end

    always_ff @(posedge clk) begin
      centered_reg[k] <= centered;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_centered  <= 1'b0;
      strobe_centered <= 1'b0;
    end else begin
      valid_centered  <= sample_take;
      strobe_centered <= strobe_take;
    end
  end

  always_ff @(posedge clk) begin
    if (strobe_take)
      index_hold <= chirp_index_port;
  end

  // ==========================================================================
  // Rotation and channel sum
  // ==========================================================================

  logic signed [13:0] rotated_i [4];
  logic signed [13:0] rotated_q [4];
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;

  for (genvar c = 0; c < 4; c++) begin : channel
    logic signed [13:0] in_i;
    logic signed [13:0] in_q;

    assign in_i = 14'(centered_reg[2*c]);
    assign in_q = 14'(centered_reg[2*c+1]);

    always_comb begin
      case (rotate_smp[2*c +: 2])
        2'd0: begin
          rotated_i[c] = in_i;
          rotated_q[c] = in_q;
        end
        2'd1: begin
          rotated_i[c] = -in_q;
          rotated_q[c] = in_i;
        end
        2'd2: begin
          rotated_i[c] = -in_i;
          rotated_q[c] = -in_q;
        end
        default: begin
          rotated_i[c] = in_q;
          rotated_q[c] = -in_i;
        end
      endcase
    end
  end

  assign sum_i = 16'(rotated_i[0]) + 16'(rotated_i[1]) + 16'(rotated_i[2]) + 16'(rotated_i[3]);
  assign sum_q = 16'(rotated_q[0]) + 16'(rotated_q[1]) + 16'(rotated_q[2]) + 16'(rotated_q[3]);

  // ==========================================================================
  // Outputs to clk_core
  // ==========================================================================

  logic [31:0] stamp_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stamp_count <= '0;
    else
      stamp_count <= stamp_count + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_toggle <= 1'b0;
      smp_valid  <= 1'b0;
      smp_strobe <= 1'b0;
    end else begin
      smp_toggle <= !smp_toggle;
      smp_valid  <= valid_centered;
      smp_strobe <= strobe_centered;
    end
  end

  always_ff @(posedge clk) begin
    smp_word <= {sum_q, sum_i};
  end

  always_ff @(posedge clk) begin
    if (strobe_centered) begin
      smp_index <= index_hold;
      smp_stamp <= stamp_count;
    end
  end

endmodule
