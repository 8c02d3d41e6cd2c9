// ============================================================================
// patch.sv               Logic of the peak qualification edit
// ============================================================================

// The next state of the new registers, the read-data terms joined ahead of
// the register port's read-data register, and the clearing of the
// previous-chirp flag by a weak chirp. Every input is a net of the released
// database and every output a new net, bound by flow/qualify.tcl.
module qualify_patch (
  input  logic [31:10] mag_peak,
  input  logic         peak_done,
  input  logic         reset_stage,
  input  logic         scan_mode,

  input  logic [1:0]   regs_state,
  input  logic         hist_done,
  input  logic         core_req,
  input  logic         core_we,
  input  logic [10:0]  core_addr,
  input  logic [15:0]  core_wdata,

  input  logic [15:0]  peak_min,
  output logic [15:0]  peak_min_next,
  input  logic         weak_flag,
  output logic         weak_flag_next,
  input  logic [15:0]  weak_count,
  output logic [15:0]  weak_count_next,

  input  logic         commit,
  input  logic         have_prev_d,
  output logic         have_prev_d_next,

  input  logic [15:0]  rdata_d,
  output logic [15:0]  rdata_d_next
);

  localparam logic [1:0] REGS_IDLE    = 2'd0;
  localparam logic [1:0] REGS_HISTORY = 2'd2;
  localparam logic [1:0] REGS_DONE    = 2'd3;

  logic rst_n;
  logic below;
  logic in_registers;
  logic write_peak_min;
  logic reading;

  assign rst_n = reset_stage | scan_mode;

  // Qualification
  assign below = mag_peak < {6'd0, peak_min};

  assign weak_flag_next = !rst_n ? 1'b0 : peak_done ? below : weak_flag;

  always_comb begin
    weak_count_next = weak_count;
    if (!rst_n)
      weak_count_next = 16'd0;
    else if (peak_done & below & (weak_count != 16'hFFFF))
      weak_count_next = weak_count + 16'd1;
  end

  // PEAK_MIN write
  assign in_registers   = core_addr[10:5] == 6'd0;
  assign write_peak_min = (regs_state == REGS_IDLE) & core_req & core_we & in_registers & (core_addr[4:0] == 5'h1A);

  assign peak_min_next = !rst_n ? 16'd0 : write_peak_min ? core_wdata : peak_min;

  // Read data
  // The released read multiplexer gives 0 at these addresses and bits, and
  // the read-data register takes it when the register unit signals done.
  assign reading = ((regs_state == REGS_DONE) | (regs_state == REGS_HISTORY) & hist_done) & in_registers;

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      rdata_d_next[bit_index] = rdata_d[bit_index]
                              | reading & (core_addr[4:0] == 5'h1A) & peak_min[bit_index]
                              | reading & (core_addr[4:0] == 5'h1B) & weak_count[bit_index];
    end
    rdata_d_next[9] = rdata_d_next[9] | reading & (core_addr[4:0] == 5'h01) & weak_flag;
  end

  // Previous-chirp flag
  assign have_prev_d_next = have_prev_d & !(commit & weak_flag);

endmodule
