// ============================================================================
// csu_regs_tb.sv         Unit test of the register map and table access
// ============================================================================

`timescale 1ns/1ps

module csu_regs_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        core_req;
  logic        core_we;
  logic [10:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        active;
  logic        ctrl_enable;
  logic        ctrl_loop;
  logic [11:0] fe_config;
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
  logic        busy;
  logic        smp_reset;
  logic [1:0]  bank_full;
  logic [3:0]  last_slot;
  logic        have_prev;
  logic [31:0] tau;
  logic [31:0] sigma;
  logic [31:0] nu;
  logic [31:0] chirp_count;
  logic [15:0] drop_count;
  logic [15:0] abort_count;
  logic [15:0] last_index;
  logic [4:0]  peak_bin;
  logic [15:0] peak_frac;
  logic [15:0] peak_phase;
  logic [31:0] interval;
  logic [31:0] cycles;
  logic [31:0] cycles_max;
  logic        tbl_en;
  logic        tbl_we;
  logic [8:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic [31:0] tbl_rdata;
  logic        hist_req;
  logic [7:0]  hist_addr;
  logic        hist_done;
  logic [31:0] hist_i;
  logic [31:0] hist_q;

  int errors = 0;
  int clear_pulses = 0;
  int state_pulses [3] = '{0, 0, 0};
  logic [31:0] state_data [3];

  csu_regs #(.LANES(4)) dut (.*);

  // verilator lint_off PINCONNECTEMPTY
  csu_sram_512x32 u_table (
    .clk    (clk),
    .en0    (tbl_en),
    .we0    (tbl_we),
    .addr0  (tbl_addr),
    .wdata0 (tbl_wdata),
    .rdata0 (tbl_rdata),
    .en1    (1'b0),
    .addr1  (9'd0),
    .rdata1 ()
  );
  // verilator lint_on PINCONNECTEMPTY

  always #6.25 clk = !clk;

  // History model: data a few cycles after the request, then a done pulse
  always @(posedge clk) begin
    hist_done <= 1'b0;
    if (hist_req & !hist_done) begin
      repeat (5) @(posedge clk);
      hist_i    <= {24'h1A1A1A, hist_addr};
      hist_q    <= {24'h2B2B2B, hist_addr};
      hist_done <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n & clear_prev)
      clear_pulses++;
    for (int s = 0; s < 3; s++) begin
      if (rst_n & state_we[s]) begin
        state_pulses[s]++;
        state_data[s] = state_wdata;
      end
    end
  end

  task automatic expect_equal(string what, logic [31:0] seen, logic [31:0] wanted);
    if (seen !== wanted) begin
      $display("FAIL %s: %h, expected %h", what, seen, wanted);
      errors++;
    end
  endtask

  // Bridge model: one-cycle core_req, bus held until core_done
  task automatic access(logic we, logic [10:0] address, logic [31:0] data, output logic [31:0] rdata);
    int wait_cycles = 0;
    @(negedge clk);
    core_req   = 1'b1;
    core_we    = we;
    core_addr  = address;
    core_wdata = data;
    @(negedge clk);
    core_req = 1'b0;
    while (!core_done) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 50) begin
        $display("FAIL no core_done for %h", address);
        errors++;
        break;
      end
    end
    rdata = core_rdata;
    @(negedge clk);
    if (core_done) begin
      $display("FAIL core_done longer than one cycle");
      errors++;
    end
    core_addr  = 11'h7FF;
    core_wdata = 32'hDEAD_BEEF;
  endtask

  task automatic write(logic [10:0] address, logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic check(string what, logic [10:0] address, logic [31:0] wanted);
    logic [31:0] rdata;
    access(1'b0, address, 32'd0, rdata);
    expect_equal(what, rdata, wanted);
  endtask

  initial begin
    logic [31:0] rdata;

    rst_n       = 1'b0;
    core_req    = 1'b0;
    core_we     = 1'b0;
    core_addr   = 11'd0;
    core_wdata  = 32'd0;
    busy        = 1'b0;
    smp_reset   = 1'b0;
    bank_full   = 2'b00;
    last_slot   = 4'd0;
    have_prev   = 1'b0;
    tau         = 32'h7A0_0001;
    sigma       = 32'h516_0002;
    nu          = 32'h70_0003;
    chirp_count = 32'h0000_1234;
    drop_count  = 16'h0021;
    abort_count = 16'h0043;
    last_index  = 16'hBEEF;
    peak_bin    = 5'd13;
    peak_frac   = 16'hC001;
    peak_phase  = 16'h7FFE;
    interval    = 32'd5120;
    cycles      = 32'h0123_1400;
    cycles_max  = 32'h0200_1410;
    hist_done   = 1'b0;
    hist_i      = 32'd0;
    hist_q      = 32'd0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // Reset values
    check("CTRL reset", 11'h000, 32'd0);
    check("FE_CONFIG reset", 11'h003, 32'h008);
    check("LANES", 11'h019, 32'd4);
    check("ERROR reset", 11'h002, 32'd0);
    check("GAIN_NP reset", 11'h00A, 32'd0);

    // Read-write registers, bits beyond a field read as zero
    write(11'h003, 32'hFFFF_F5A7);
    check("FE_CONFIG", 11'h003, 32'h5A7);
    expect_equal("fe_config out", 32'(fe_config), 32'h5A7);
    write(11'h004, 32'h8765_4321);
    check("CHIRP_RATE", 11'h004, 32'h8765_4321);
    for (int g = 0; g < 6; g++)
      write(11'(5 + g), 32'(32'h1000_0000 * (g + 1) + g));
    for (int g = 0; g < 6; g++)
      check("GAIN", 11'(5 + g), 32'(32'h1000_0000 * (g + 1) + g));
    expect_equal("gain_tf out", gain_tf, 32'h1000_0000);
    expect_equal("gain_np out", gain_np, 32'h6000_0005);
    write(11'h00B, 32'hFFFE_8000);
    check("TAU_TARGET", 11'h00B, 32'hFFFE_8000);
    expect_equal("tau_target out", tau_target, 32'hFFFE_8000);

    // Read-only registers and unlisted addresses
    check("STATE_TAU", 11'h00C, tau);
    check("STATE_SIGMA", 11'h00D, sigma);
    check("STATE_NU", 11'h00E, nu);
    check("CHIRP_COUNT", 11'h010, 32'h1234);
    check("DROP_COUNT", 11'h011, 32'h21);
    check("ABORT_COUNT", 11'h012, 32'h43);
    check("LAST_INDEX", 11'h013, 32'hBEEF);
    check("PEAK", 11'h014, 32'hC001_000D);
    check("PHASE", 11'h015, 32'h7FFE);
    check("INTERVAL", 11'h016, 32'd5120);
    check("CYCLES", 11'h017, 32'h0123_1400);
    check("CYCLES_MAX", 11'h018, 32'h0200_1410);
    write(11'h010, 32'hFFFF_FFFF);
    write(11'h001, 32'hFFFF_FFFF);
    check("CHIRP_COUNT after write", 11'h010, 32'h1234);
    check("unlisted 0x00F", 11'h00F, 32'd0);
    check("unlisted 0x01A", 11'h01A, 32'd0);
    check("unlisted 0x020", 11'h020, 32'd0);
    check("unlisted 0x100", 11'h100, 32'd0);
    check("unlisted 0x600", 11'h600, 32'd0);
    write(11'h100, 32'h1);
    check("CTRL after unlisted write", 11'h000, 32'd0);

    // Status fields
    busy = 1'b1; smp_reset = 1'b1; bank_full = 2'b10; last_slot = 4'd9; have_prev = 1'b1;
    check("STATUS", 11'h001, 32'h19B);
    busy = 1'b0; smp_reset = 1'b0; bank_full = 2'b00; last_slot = 4'd0; have_prev = 1'b0;

    // Table while stopped
    for (int w = 0; w < 8; w++)
      write(11'(11'h200 + 64 * w), 32'(32'hA0000000 + w));
    for (int w = 0; w < 8; w++)
      check("TABLE", 11'(11'h200 + 64 * w), 32'(32'hA0000000 + w));
    write(11'h3FF, 32'h5555_AAAA);
    check("TABLE last word", 11'h3FF, 32'h5555_AAAA);

    // Tracker states while stopped
    write(11'h00C, 32'h1111_0000);
    write(11'h00D, 32'h2222_0000);
    write(11'h00E, 32'h3333_0000);
    expect_equal("state pulses", 32'(state_pulses[0] + 2 * state_pulses[1] + 4 * state_pulses[2]), 7);
    expect_equal("tau write", state_data[0], 32'h1111_0000);
    expect_equal("nu write", state_data[2], 32'h3333_0000);

    // Enable rising clears the previous chirp once
    write(11'h000, 32'hFFFF_FFFF);
    check("CTRL", 11'h000, 32'h3);
    write(11'h000, 32'h1);
    expect_equal("clear pulses", 32'(clear_pulses), 1);

    // Table and state access while running
    check("TABLE while running", 11'h200, 32'd0);
    check("ERROR after table read", 11'h002, 32'h1);
    write(11'h200, 32'h0BAD_0BAD);
    write(11'h00C, 32'h0BAD_0BAD);
    expect_equal("no state write while running", 32'(state_pulses[0]), 1);
    check("ERROR both", 11'h002, 32'h3);
    check("ERROR read again", 11'h002, 32'h3);
    write(11'h002, 32'h2);
    check("ERROR after W1C", 11'h002, 32'h1);
    write(11'h000, 32'h0);
    busy = 1'b1;
    check("TABLE while busy", 11'h200, 32'd0);
    busy = 1'b0;
    check("TABLE kept", 11'h200, 32'hA0000000);
    write(11'h002, 32'hFFFF_FFFF);
    check("ERROR cleared", 11'h002, 32'd0);

    // History reads, writes ignored
    check("HIST_I", 11'h4A5, 32'h1A1A1AA5);
    check("HIST_Q", 11'h5A5, 32'h2B2B2BA5);
    write(11'h4A5, 32'h0);
    check("HIST_I after write", 11'h4A5, 32'h1A1A1AA5);

    if (errors == 0)
      $display("TEST PASS csu_regs");
    else
      $display("TEST FAIL csu_regs (%0d errors)", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("TEST FAIL csu_regs (time-out)");
    $finish;
  end

endmodule
