// ============================================================================
// csu_sequencer.sv       Chirp, pass, peak and tracker sequence
// ============================================================================

module csu_sequencer #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               enable,

  input  logic [1:0]         bank_full,
  input  logic               next_bank,
  input  logic [15:0]        next_index,
  input  logic [31:0]        next_stamp,
  input  logic [95:0]        next_applied,
  output logic               bank_take,
  output logic               bank_release,

  output logic               prep_start,
  output logic [95:0]        applied,
  input  logic               prep_done,

  output logic               pass_start,
  output logic               pass_bank,
  input  logic               pass_reading,
  output logic [LANES*10-1:0] bin_offset,
  input  logic               bin_valid,

  output logic [3:0]         slot,
  output logic [1:0]         dump_pass,
  input  logic               dump_done,

  output logic               peak_start,
  input  logic               peak_done,

  output logic               upd_start,
  output logic [31:0]        stamp,
  input  logic               upd_done,
  input  logic [31:0]        tau,
  input  logic [31:0]        sigma,
  input  logic [31:0]        nu,
  input  logic [31:0]        tau_target,

  output logic [95:0]        corr_data,
  output logic               corr_valid,
  output logic               corr_sent,

  output logic               busy,
  output logic [31:0]        chirp_count,
  output logic [15:0]        last_index,
  output logic [3:0]         last_slot,
  output logic [31:0]        cycles,
  output logic [31:0]        cycles_max,

  input  logic               tracker_write,
  input  logic               core_req,
  input  logic               regs_active,
  output logic               gate_lanes,
  output logic               gate_center,
  output logic               gate_tracker,
  output logic               gate_peak,
  output logic               gate_regs
);

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    PREP    = 3'd1,
    PASSES  = 3'd2,
    COLLECT = 3'd3,
    PEAK    = 3'd4,
    UPDATE  = 3'd5
  } state_t;

  state_t      state;
  logic [2:0]  passes;
  logic        pass_seen;
  logic [1:0]  pass_number;
  logic [1:0]  bins_done;
  logic [1:0]  dumps;
  logic        streaming;
  logic [15:0] index;
  logic [15:0] chirp_cycles;
  logic [15:0] tracker_cycles;
  logic [15:0] chirp_total;
  logic [15:0] tracker_total;

  // Bank hand-over
  assign busy         = state != IDLE;
  assign bank_take    = (state == IDLE) & enable & (|bank_full);
  assign pass_start   = (state == PASSES) & !passes[2] & (pass_seen | (passes == 3'd0)) & !pass_reading;
  assign bank_release = (state == PASSES) & passes[2] & pass_seen & !pass_reading;

  // The chirp record is copied at the take, because the writer can refill
  // the bank once it is released, before the tracker update has used it.
  always_ff @(posedge clk) begin
    if (bank_take) begin
      pass_bank <= next_bank;
      index     <= next_index;
      stamp     <= next_stamp;
      applied   <= next_applied;
    end
  end

  // Chirp sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      prep_start  <= 1'b0;
      peak_start  <= 1'b0;
      upd_start   <= 1'b0;
      passes      <= 3'd0;
      pass_seen   <= 1'b0;
      pass_number <= 2'd0;
      dumps       <= 2'd0;
    end else begin
      prep_start <= bank_take;
      peak_start <= 1'b0;
      upd_start  <= 1'b0;

      // A pass counts as running once its reads are seen, so a late rise
      // of pass_reading cannot start the same pass twice.
      if (pass_start) begin
        passes      <= passes + 3'd1;
        pass_seen   <= 1'b0;
        pass_number <= passes[1:0];
      end else if (pass_reading) begin
        pass_seen <= 1'b1;
      end

      if (dump_done)
        dumps <= dumps + 2'd1;

      case (state)
        IDLE: begin
          if (bank_take)
            state <= PREP;
        end
        PREP: begin
          passes    <= 3'd0;
          pass_seen <= 1'b0;
          dumps     <= 2'd0;
          if (prep_done)
            state <= PASSES;
        end
        PASSES: begin
          if (bank_release)
            state <= COLLECT;
        end
        COLLECT: begin
          if (dump_done & (dumps == 2'd3)) begin
            state      <= PEAK;
            peak_start <= 1'b1;
          end
        end
        PEAK: begin
          if (peak_done) begin
            state     <= UPDATE;
            upd_start <= 1'b1;
          end
        end
        UPDATE: begin
          if (upd_done)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Lane offsets
  // Bin k = LANES p + l - 2 LANES of pass p, taken by each lane with the
  // first sample of the pass.
  always_comb begin
    for (int l = 0; l < LANES; l++)
      bin_offset[l*10 +: 10] = 10'(LANES * int'(pass_number) + l - 2 * LANES);
  end

  // Bin passes
  // Lanes clear their bin_valid pulse on the edge after it, so the lane and
  // center gates stay open up to that edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bins_done <= 2'd0;
      streaming <= 1'b0;
    end else begin
      if (prep_done)
        bins_done <= 2'd0;
      else if (bin_valid)
        bins_done <= bins_done + 2'd1;

      if (prep_done)
        streaming <= 1'b1;
      else if (bin_valid & (bins_done == 2'd3))
        streaming <= 1'b0;
    end
  end

  assign dump_pass = bins_done;

  // Correction word
  always_ff @(posedge clk) begin
    if (upd_done)
      corr_data <= {nu, sigma, tau - tau_target};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
      corr_sent  <= 1'b0;
    end else begin
      corr_valid <= upd_done;
      if (upd_done)
        corr_sent <= 1'b1;
    end
  end

  // Chirp counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chirp_count <= 32'd0;
      last_index  <= 16'd0;
      last_slot   <= 4'd0;
      slot        <= 4'd0;
    end else if (upd_done) begin
      if (chirp_count != 32'hFFFF_FFFF)
        chirp_count <= chirp_count + 32'd1;
      last_index <= index;
      last_slot  <= slot;
      slot       <= slot + 4'd1;
    end
  end

  // Cycle counters
  // Each counter holds the cycles since its start event, so its next value
  // on upd_done is the count up to corr_valid.
  assign chirp_total   = (chirp_cycles == 16'hFFFF) ? chirp_cycles : chirp_cycles + 16'd1;
  assign tracker_total = (tracker_cycles == 16'hFFFF) ? tracker_cycles : tracker_cycles + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chirp_cycles   <= 16'd0;
      tracker_cycles <= 16'd0;
      cycles         <= 32'd0;
      cycles_max     <= 32'd0;
    end else begin
      if (bank_take)
        chirp_cycles <= 16'd0;
      else
        chirp_cycles <= chirp_total;

      if (bin_valid & (bins_done == 2'd3))
        tracker_cycles <= 16'd1;
      else
        tracker_cycles <= tracker_total;

      if (upd_done) begin
        cycles <= {tracker_total, chirp_total};
        if (chirp_total > cycles_max[15:0])
          cycles_max[15:0] <= chirp_total;
        if (tracker_total > cycles_max[31:16])
          cycles_max[31:16] <= tracker_total;
      end
    end
  end

  // Clock gates
  // Each group is open in every cycle in which it has work or a pulse to
  // clear, and through the whole of a reset.
  assign gate_lanes   = !rst_n | streaming;
  assign gate_center  = !rst_n | streaming;
  assign gate_tracker = !rst_n | (state == PREP) | (state == UPDATE) | tracker_write;
  assign gate_peak    = !rst_n | (state == PEAK);
  assign gate_regs    = !rst_n | core_req | regs_active;

endmodule
