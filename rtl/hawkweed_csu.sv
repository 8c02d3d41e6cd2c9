// ============================================================================
// hawkweed_csu.sv        Hawkweed-CSU chirp synchronizer top level
// ============================================================================

module hawkweed_csu #(
  parameter int LANES = 3
) (
  input  logic        clk_core,
  input  logic        clk_smp,
  input  logic        clk_host,
  input  logic [95:0] adc_data,
  input  logic        adc_valid,
  input  logic        chirp_start,
  input  logic [15:0] chirp_index,
  output logic [95:0] corr_data,
  output logic        corr_valid,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [10:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,
  input  logic        rst_host_n,
  input  logic        clk_scan,
  input  logic        scan_mode,
  input  logic        scan_en,
  // The chains are stitched after synthesis, which connects scan_in.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk;
  logic smp_clk;
  logic host_clk;
  logic core_rst_n;
  logic smp_rst_n;
  logic host_rst_n;
  logic smp_ready;
  logic core_ready_smp;
  logic core_ready_host;

  csu_clock_mux u_core_mux (
    .clk_func  (clk_core),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk       (core_clk)
  );

  csu_clock_mux u_smp_mux (
    .clk_func  (clk_smp),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk       (smp_clk)
  );

  csu_clock_mux u_host_mux (
    .clk_func  (clk_host),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk       (host_clk)
  );

  csu_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n)
  );

  csu_reset_sync u_smp_reset (
    .clk         (smp_clk),
    .rst_async_n (rst_smp_n),
    .scan_mode   (scan_mode),
    .rst_n       (smp_rst_n)
  );

  csu_reset_sync u_host_reset (
    .clk         (host_clk),
    .rst_async_n (rst_host_n),
    .scan_mode   (scan_mode),
    .rst_n       (host_rst_n)
  );

  // Reset state crossings
  csu_sync u_smp_state (
    .clk (core_clk),
    .d   (smp_rst_n),
    .q   (smp_ready)
  );

  csu_sync u_core_state_smp (
    .clk (smp_clk),
    .d   (core_rst_n),
    .q   (core_ready_smp)
  );

  csu_sync u_core_state_host (
    .clk (host_clk),
    .d   (core_rst_n),
    .q   (core_ready_host)
  );

  // Clock gates
  logic lanes_enable;
  logic center_enable;
  logic tracker_enable;
  logic peak_enable;
  logic regs_enable;
  logic center_clk;
  logic tracker_clk;
  logic peak_clk;
  logic regs_clk;

  csu_clock_gate u_center_gate (
    .clk         (core_clk),
    .enable      (center_enable),
    .test_enable (scan_en),
    .clk_gated   (center_clk)
  );

  csu_clock_gate u_tracker_gate (
    .clk         (core_clk),
    .enable      (tracker_enable),
    .test_enable (scan_en),
    .clk_gated   (tracker_clk)
  );

  csu_clock_gate u_peak_gate (
    .clk         (core_clk),
    .enable      (peak_enable),
    .test_enable (scan_en),
    .clk_gated   (peak_clk)
  );

  csu_clock_gate u_regs_gate (
    .clk         (core_clk),
    .enable      (regs_enable),
    .test_enable (scan_en),
    .clk_gated   (regs_clk)
  );

  assign scan_out = 8'd0;

  // ==========================================================================
  // Sample front end and buffers
  // ==========================================================================

  logic         smp_toggle;
  logic         smp_valid;
  logic [31:0]  smp_word;
  logic         smp_strobe;
  logic [15:0]  smp_index;
  logic [31:0]  smp_stamp;
  logic [11:0]  fe_config;

  logic [3:0]   wr_en;
  logic [8:0]   wr_addr;
  logic [31:0]  wr_data;
  logic         buf_en;
  logic         buf_bank;
  logic [9:0]   buf_addr;
  logic [127:0] buf_rdata;

  logic         bank_take;
  logic         bank_release;
  logic [1:0]   bank_full;
  logic         next_bank;
  logic [15:0]  next_index;
  logic [31:0]  next_stamp;
  logic [95:0]  next_applied;
  logic [15:0]  drop_count;
  logic [15:0]  abort_count;

  logic         ctrl_enable;
  logic         ctrl_loop;
  logic         corr_sent;

  csu_frontend u_frontend (
    .clk           (smp_clk),
    .rst_n         (smp_rst_n),
    .core_in_reset (!core_ready_smp),
    .dc_shift      (fe_config[3:0]),
    .rotate        (fe_config[11:4]),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .chirp_start   (chirp_start),
    .chirp_index   (chirp_index),
    .smp_toggle    (smp_toggle),
    .smp_valid     (smp_valid),
    .smp_word      (smp_word),
    .smp_strobe    (smp_strobe),
    .smp_index     (smp_index),
    .smp_stamp     (smp_stamp)
  );

  csu_sample_writer u_writer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .smp_toggle   (smp_toggle),
    .smp_valid    (smp_valid),
    .smp_word     (smp_word),
    .smp_strobe   (smp_strobe),
    .smp_index    (smp_index),
    .smp_stamp    (smp_stamp),
    .smp_reset    (!smp_ready),
    .enable       (ctrl_enable),
    .loop         (ctrl_loop),
    .corr_sent    (corr_sent),
    .corr_word    (corr_data),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .bank_take    (bank_take),
    .bank_release (bank_release),
    .bank_full    (bank_full),
    .next_bank    (next_bank),
    .next_index   (next_index),
    .next_stamp   (next_stamp),
    .next_applied (next_applied),
    .drop_count   (drop_count),
    .abort_count  (abort_count)
  );

  csu_sample_buffer u_buffer (
    .clk       (core_clk),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .buf_en    (buf_en),
    .buf_bank  (buf_bank),
    .buf_addr  (buf_addr),
    .buf_rdata (buf_rdata)
  );

  // ==========================================================================
  // Table
  // ==========================================================================

  logic        regs_tbl_en;
  logic        regs_tbl_we;
  logic [8:0]  regs_tbl_addr;
  logic [31:0] regs_tbl_wdata;
  logic        win_en;
  logic [7:0]  win_addr;
  logic        nco_en;
  logic [7:0]  nco_addr;
  logic [31:0] table_rdata0;
  logic [31:0] table_rdata1;

  // Port 0 is the host's while the engine is stopped and the window's while
  // it runs, so the two never meet.
  csu_sram_512x32 u_table (
    .clk    (core_clk),
    .en0    (regs_tbl_en | win_en),
    .we0    (regs_tbl_en & regs_tbl_we),
    .addr0  (regs_tbl_en ? regs_tbl_addr : {1'b1, win_addr}),
    .wdata0 (regs_tbl_wdata),
    .rdata0 (table_rdata0),
    .en1    (nco_en),
    .addr1  ({1'b0, nco_addr}),
    .rdata1 (table_rdata1)
  );

  // ==========================================================================
  // Center stage and lanes
  // ==========================================================================

  logic                pass_start;
  logic                pass_bank;
  logic                pass_reading;
  logic [35:0]         nco_phase0;
  logic [35:0]         nco_freq0;
  logic [35:0]         nco_slope;
  logic                mix_valid;
  logic                mix_first;
  logic                mix_last;
  logic [15:0]         mix_i;
  logic [15:0]         mix_q;
  logic [LANES*10-1:0] bin_offset;
  logic [LANES*32-1:0] bin_i;
  logic [LANES*32-1:0] bin_q;
  // Every lane ends its pass in the same cycle, so lane 0 alone marks it.
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES-1:0]    bin_valid;
  // verilator lint_on UNUSEDSIGNAL

  csu_center u_center (
    .clk           (center_clk),
    .rst_n         (core_rst_n),
    .pass_start    (pass_start),
    .pass_bank     (pass_bank),
    .nco_phase0    (nco_phase0),
    .nco_freq0     (nco_freq0),
    .nco_slope     (nco_slope),
    .pass_reading  (pass_reading),
    .buf_en        (buf_en),
    .buf_bank      (buf_bank),
    .buf_addr      (buf_addr),
    .buf_rdata     (buf_rdata),
    .tbl_nco_en    (nco_en),
    .tbl_nco_addr  (nco_addr),
    .tbl_nco_rdata (table_rdata1),
    .tbl_win_en    (win_en),
    .tbl_win_addr  (win_addr),
    .tbl_win_rdata (table_rdata0),
    .out_valid     (mix_valid),
    .out_first     (mix_first),
    .out_last      (mix_last),
    .out_i         (mix_i),
    .out_q         (mix_q)
  );

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic lane_clk;

    csu_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (lanes_enable),
      .test_enable (scan_en),
      .clk_gated   (lane_clk)
    );

    csu_lane u_lane (
      .clk        (lane_clk),
      .rst_n      (core_rst_n),
      .bin_offset (bin_offset[l*10 +: 10]),
      .in_valid   (mix_valid),
      .in_first   (mix_first),
      .in_last    (mix_last),
      .in_i       (mix_i),
      .in_q       (mix_q),
      .bin_valid  (bin_valid[l]),
      .bin_i      (bin_i[l*32 +: 32]),
      .bin_q      (bin_q[l*32 +: 32])
    );
  end

  // ==========================================================================
  // History, peak and tracker
  // ==========================================================================

  logic [3:0]  slot;
  logic [1:0]  dump_pass;
  logic        dump_done;
  logic        rd_req;
  logic [7:0]  rd_addr;
  logic        rd_grant;
  logic        rd_valid;
  logic [31:0] rd_i;
  logic [31:0] rd_q;
  logic        hist_req;
  logic [7:0]  hist_addr;
  logic        hist_done;

  logic        peak_start;
  logic        peak_done;
  logic [4:0]  peak_bin;
  logic [15:0] peak_frac;
  logic [15:0] peak_phase;

  logic [31:0] chirp_rate;
  logic [31:0] gain_tf;
  logic [31:0] gain_tp;
  logic [31:0] gain_sf;
  logic [31:0] gain_sp;
  logic [31:0] gain_nf;
  logic [31:0] gain_np;
  logic [31:0] tau_target;
  logic [2:0]  state_we;
  logic [31:0] state_wdata;
  logic        clear_prev;
  logic        prep_start;
  logic [95:0] applied;
  logic        prep_done;
  logic        upd_start;
  logic [31:0] stamp;
  logic        upd_done;
  logic [31:0] tau;
  logic [31:0] sigma;
  logic [31:0] nu;
  logic        have_prev;
  logic [31:0] interval;

  csu_history #(
    .LANES (LANES)
  ) u_history (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .bin_valid (bin_valid[0]),
    .slot      (slot),
    .dump_pass (dump_pass),
    .bin_i     (bin_i),
    .bin_q     (bin_q),
    .dump_done (dump_done),
    .rd_req    (rd_req),
    .rd_addr   (rd_addr),
    .rd_grant  (rd_grant),
    .rd_valid  (rd_valid),
    .rd_i      (rd_i),
    .rd_q      (rd_q),
    .host_req  (hist_req),
    .host_addr (hist_addr),
    .host_done (hist_done)
  );

  csu_peak u_peak (
    .clk        (peak_clk),
    .rst_n      (core_rst_n),
    .start      (peak_start),
    .slot       (slot),
    .bin_count  (5'(4 * LANES)),
    .rd_req     (rd_req),
    .rd_addr    (rd_addr),
    .rd_grant   (rd_grant),
    .rd_valid   (rd_valid),
    .rd_i       (rd_i),
    .rd_q       (rd_q),
    .done       (peak_done),
    .peak_bin   (peak_bin),
    .peak_frac  (peak_frac),
    .peak_phase (peak_phase)
  );

  csu_tracker u_tracker (
    .clk         (tracker_clk),
    .rst_n       (core_rst_n),
    .lanes       (3'(LANES)),
    .chirp_rate  (chirp_rate),
    .gain_tf     (gain_tf),
    .gain_tp     (gain_tp),
    .gain_sf     (gain_sf),
    .gain_sp     (gain_sp),
    .gain_nf     (gain_nf),
    .gain_np     (gain_np),
    .state_we    (state_we),
    .state_wdata (state_wdata),
    .clear_prev  (clear_prev),
    .prep_start  (prep_start),
    .applied     (applied),
    .prep_done   (prep_done),
    .nco_phase0  (nco_phase0),
    .nco_freq0   (nco_freq0),
    .nco_slope   (nco_slope),
    .upd_start   (upd_start),
    .peak_bin    (peak_bin),
    .peak_frac   (peak_frac),
    .peak_phase  (peak_phase),
    .stamp       (stamp),
    .upd_done    (upd_done),
    .tau         (tau),
    .sigma       (sigma),
    .nu          (nu),
    .have_prev   (have_prev),
    .interval    (interval)
  );

  // ==========================================================================
  // Sequencer, registers and host port
  // ==========================================================================

  logic        busy;
  logic [31:0] chirp_count;
  logic [15:0] last_index;
  logic [3:0]  last_slot;
  logic [31:0] cycles;
  logic [31:0] cycles_max;
  logic        core_req;
  logic        core_we;
  logic [10:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        regs_active;

  csu_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .enable        (ctrl_enable),
    .bank_full     (bank_full),
    .next_bank     (next_bank),
    .next_index    (next_index),
    .next_stamp    (next_stamp),
    .next_applied  (next_applied),
    .bank_take     (bank_take),
    .bank_release  (bank_release),
    .prep_start    (prep_start),
    .applied       (applied),
    .prep_done     (prep_done),
    .pass_start    (pass_start),
    .pass_bank     (pass_bank),
    .pass_reading  (pass_reading),
    .bin_offset    (bin_offset),
    .bin_valid     (bin_valid[0]),
    .slot          (slot),
    .dump_pass     (dump_pass),
    .dump_done     (dump_done),
    .peak_start    (peak_start),
    .peak_done     (peak_done),
    .upd_start     (upd_start),
    .stamp         (stamp),
    .upd_done      (upd_done),
    .tau           (tau),
    .sigma         (sigma),
    .nu            (nu),
    .tau_target    (tau_target),
    .corr_data     (corr_data),
    .corr_valid    (corr_valid),
    .corr_sent     (corr_sent),
    .busy          (busy),
    .chirp_count   (chirp_count),
    .last_index    (last_index),
    .last_slot     (last_slot),
    .cycles        (cycles),
    .cycles_max    (cycles_max),
    .tracker_write (|state_we | clear_prev),
    .core_req      (core_req),
    .regs_active   (regs_active),
    .gate_lanes    (lanes_enable),
    .gate_center   (center_enable),
    .gate_tracker  (tracker_enable),
    .gate_peak     (peak_enable),
    .gate_regs     (regs_enable)
  );

  csu_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk         (regs_clk),
    .rst_n       (core_rst_n),
    .core_req    (core_req),
    .core_we     (core_we),
    .core_addr   (core_addr),
    .core_wdata  (core_wdata),
    .core_done   (core_done),
    .core_rdata  (core_rdata),
    .active      (regs_active),
    .ctrl_enable (ctrl_enable),
    .ctrl_loop   (ctrl_loop),
    .fe_config   (fe_config),
    .chirp_rate  (chirp_rate),
    .gain_tf     (gain_tf),
    .gain_tp     (gain_tp),
    .gain_sf     (gain_sf),
    .gain_sp     (gain_sp),
    .gain_nf     (gain_nf),
    .gain_np     (gain_np),
    .tau_target  (tau_target),
    .state_we    (state_we),
    .state_wdata (state_wdata),
    .clear_prev  (clear_prev),
    .busy        (busy),
    .smp_reset   (!smp_ready),
    .bank_full   (bank_full),
    .last_slot   (last_slot),
    .have_prev   (have_prev),
    .tau         (tau),
    .sigma       (sigma),
    .nu          (nu),
    .chirp_count (chirp_count),
    .drop_count  (drop_count),
    .abort_count (abort_count),
    .last_index  (last_index),
    .peak_bin    (peak_bin),
    .peak_frac   (peak_frac),
    .peak_phase  (peak_phase),
    .interval    (interval),
    .cycles      (cycles),
    .cycles_max  (cycles_max),
    .tbl_en      (regs_tbl_en),
    .tbl_we      (regs_tbl_we),
    .tbl_addr    (regs_tbl_addr),
    .tbl_wdata   (regs_tbl_wdata),
    .tbl_rdata   (table_rdata0),
    .hist_req    (hist_req),
    .hist_addr   (hist_addr),
    .hist_done   (hist_done),
    .hist_i      (rd_i),
    .hist_q      (rd_q)
  );

  csu_host_bridge u_host_bridge (
    .clk_host           (host_clk),
    .rst_host_n         (host_rst_n),
    .core_in_reset_host (!core_ready_host),
    .host_req           (host_req),
    .host_we            (host_we),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .host_ack           (host_ack),
    .host_rdata         (host_rdata),
    .clk_core           (core_clk),
    .rst_core_n         (core_rst_n),
    .core_req           (core_req),
    .core_we            (core_we),
    .core_addr          (core_addr),
    .core_wdata         (core_wdata),
    .core_done          (core_done),
    .core_rdata         (core_rdata)
  );

endmodule
