// ============================================================================
// csu_regs.sv            Control and status registers, table and history
// ============================================================================

module csu_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        core_req,
  input  logic        core_we,
  input  logic [10:0] core_addr,
  input  logic [31:0] core_wdata,
  output logic        core_done,
  output logic [31:0] core_rdata,
  output logic        active,

  output logic        ctrl_enable,
  output logic        ctrl_loop,
  output logic [11:0] fe_config,
  output logic [31:0] chirp_rate,
  output logic [31:0] gain_tf,
  output logic [31:0] gain_tp,
  output logic [31:0] gain_sf,
  output logic [31:0] gain_sp,
  output logic [31:0] gain_nf,
  output logic [31:0] gain_np,
  output logic [31:0] tau_target,
  output logic [2:0]  state_we,
  output logic [31:0] state_wdata,
  output logic        clear_prev,

  input  logic        busy,
  input  logic        smp_reset,
  input  logic [1:0]  bank_full,
  input  logic [3:0]  last_slot,
  input  logic        have_prev,
  input  logic [31:0] tau,
  input  logic [31:0] sigma,
  input  logic [31:0] nu,
  input  logic [31:0] chirp_count,
  input  logic [15:0] drop_count,
  input  logic [15:0] abort_count,
  input  logic [15:0] last_index,
  input  logic [4:0]  peak_bin,
  input  logic [15:0] peak_frac,
  input  logic [15:0] peak_phase,
  input  logic [31:0] interval,
  input  logic [31:0] cycles,
  input  logic [31:0] cycles_max,

  output logic        tbl_en,
  output logic        tbl_we,
  output logic [8:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic [31:0] tbl_rdata,

  output logic        hist_req,
  output logic [7:0]  hist_addr,
  input  logic        hist_done,
  input  logic [31:0] hist_i,
  input  logic [31:0] hist_q
);

  typedef enum logic [1:0] {
    IDLE         = 2'd0,
    READ_TABLE   = 2'd1,
    READ_HISTORY = 2'd2,
    DONE         = 2'd3
  } state_t;

  state_t      state;
  logic        table_wait;
  logic        table_ok;
  logic [1:0]  error;
  logic        stopped;
  logic        accept;
  logic        in_registers;
  logic        in_table;
  logic        in_history;
  logic [31:0] register_rdata;

  assign stopped = !ctrl_enable & !busy;
  assign accept  = (state == IDLE) & core_req;
  assign active  = state != IDLE;

  // Address decode
  // The bridge holds the address and data from core_req until core_done.
  assign in_registers = core_addr[10:5] == 6'd0;
  assign in_table     = core_addr[10:9] == 2'b01;
  assign in_history   = core_addr[10:9] == 2'b10;

  // Read multiplexer
  always_comb begin
    register_rdata = 32'd0;
    case (core_addr[4:0])
      5'h00: register_rdata = {30'd0, ctrl_loop, ctrl_enable};
      5'h01: register_rdata = {23'd0, have_prev, last_slot, bank_full, smp_reset, busy};
      5'h02: register_rdata = {30'd0, error};
      5'h03: register_rdata = {20'd0, fe_config};
      5'h04: register_rdata = chirp_rate;
      5'h05: register_rdata = gain_tf;
      5'h06: register_rdata = gain_tp;
      5'h07: register_rdata = gain_sf;
      5'h08: register_rdata = gain_sp;
      5'h09: register_rdata = gain_nf;
      5'h0A: register_rdata = gain_np;
      5'h0B: register_rdata = tau_target;
      5'h0C: register_rdata = tau;
      5'h0D: register_rdata = sigma;
      5'h0E: register_rdata = nu;
      5'h10: register_rdata = chirp_count;
      5'h11: register_rdata = {16'd0, drop_count};
      5'h12: register_rdata = {16'd0, abort_count};
      5'h13: register_rdata = {16'd0, last_index};
      5'h14: register_rdata = {peak_frac, 11'd0, peak_bin};
      5'h15: register_rdata = {16'd0, peak_phase};
      5'h16: register_rdata = interval;
      5'h17: register_rdata = cycles;
      5'h18: register_rdata = cycles_max;
      5'h19: register_rdata = {29'd0, 3'(LANES)};
      default: register_rdata = 32'd0;
    endcase
  end

  // Read data
  // Table and history words are taken from the macro capture registers in
  // the done cycle, before a later read can replace them.
  always_comb begin
    if (in_registers)
      core_rdata = register_rdata;
    else if (in_table & table_ok)
      core_rdata = tbl_rdata;
    else if (in_history)
      core_rdata = core_addr[8] ? hist_q : hist_i;
    else
      core_rdata = 32'd0;
  end

  assign core_done = (state == DONE) | ((state == READ_HISTORY) & hist_done);

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      tbl_en     <= 1'b0;
      hist_req   <= 1'b0;
      table_wait <= 1'b0;
    end else begin
      tbl_en <= 1'b0;

      case (state)
        IDLE: begin
          if (accept) begin
            if (in_table & stopped) begin
              tbl_en     <= 1'b1;
              table_wait <= 1'b0;
              if (core_we)
                state <= DONE;
              else
                state <= READ_TABLE;
            end else if (in_history & !core_we) begin
              hist_req <= 1'b1;
              state    <= READ_HISTORY;
            end else begin
              state <= DONE;
            end
          end
        end
        READ_TABLE: begin
          table_wait <= 1'b1;
          if (table_wait)
            state <= DONE;
        end
        READ_HISTORY: begin
          if (hist_done) begin
            hist_req <= 1'b0;
            state    <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      table_ok  <= stopped;
      tbl_we    <= core_we;
      tbl_addr  <= core_addr[8:0];
      tbl_wdata <= core_wdata;
      hist_addr <= core_addr[7:0];
    end
  end

  // Register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_loop   <= 1'b0;
      error       <= 2'b00;
      fe_config   <= 12'h008;
      chirp_rate  <= 32'd0;
      gain_tf     <= 32'd0;
      gain_tp     <= 32'd0;
      gain_sf     <= 32'd0;
      gain_sp     <= 32'd0;
      gain_nf     <= 32'd0;
      gain_np     <= 32'd0;
      tau_target  <= 32'd0;
      state_we    <= 3'b000;
      clear_prev  <= 1'b0;
    end else begin
      state_we   <= 3'b000;
      clear_prev <= 1'b0;

      if (accept & in_table & !stopped)
        error[0] <= 1'b1;

      if (accept & core_we & in_registers) begin
        case (core_addr[4:0])
          5'h00: begin
            ctrl_enable <= core_wdata[0];
            ctrl_loop   <= core_wdata[1];
            clear_prev  <= core_wdata[0] & !ctrl_enable;
          end
          5'h02: error      <= error & ~core_wdata[1:0];
          5'h03: fe_config  <= core_wdata[11:0];
          5'h04: chirp_rate <= core_wdata;
          5'h05: gain_tf    <= core_wdata;
          5'h06: gain_tp    <= core_wdata;
          5'h07: gain_sf    <= core_wdata;
          5'h08: gain_sp    <= core_wdata;
          5'h09: gain_nf    <= core_wdata;
          5'h0A: gain_np    <= core_wdata;
          5'h0B: tau_target <= core_wdata;
          5'h0C, 5'h0D, 5'h0E: begin
            if (stopped)
              state_we <= 3'b001 << core_addr[1:0];
            else
              error[1] <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign state_wdata = core_wdata;

endmodule
