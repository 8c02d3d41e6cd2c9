// ============================================================================
// csu_wrappers_tb.sv     SRAM, clock, reset and synchronizer wrappers
// ============================================================================

`timescale 1ns/1ps

module csu_wrappers_tb;

  localparam real PERIOD = 12.5;

  logic clk = 1'b0;
  int   errors = 0;
  int   checks = 0;

  always #(PERIOD / 2) clk = !clk;

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors <= 20)
        $display("ERROR %0t: %s got %h, expected %h", $time, what, got, want);
    end
  endtask

  // ==========================================================================
  // SRAM wrappers
  // ==========================================================================

  logic        en0 = 1'b0;
  logic        we0 = 1'b0;
  logic [8:0]  addr0 = '0;
  logic [31:0] wdata0 = '0;
  logic        en1 = 1'b0;
  logic [8:0]  addr1 = '0;
  logic [31:0] rdata0;
  logic [31:0] rdata1;
  logic [31:0] hist_rdata;

  csu_sram_512x32 sample_buffer (
    .clk    (clk),
    .en0    (en0),
    .we0    (we0),
    .addr0  (addr0),
    .wdata0 (wdata0),
    .rdata0 (rdata0),
    .en1    (en1),
    .addr1  (addr1),
    .rdata1 (rdata1)
  );

  csu_sram_256x32 history (
    .clk    (clk),
    .en0    (en0),
    .we0    (we0),
    .addr0  (addr0[7:0]),
    .wdata0 (wdata0),
    .rdata0 (hist_rdata)
  );

  logic [31:0] image [512];

  function automatic logic [31:0] word_of(input int a, input int pass);
    return {8'(pass), 8'(a * 7), 16'(a * 40503 + pass)};
  endfunction

  task automatic sram_test();
    logic [31:0] last0;
    logic [31:0] last1;
    logic [31:0] last_hist;

    // Fill through port 0
    for (int pass = 0; pass < 2; pass++) begin
      for (int a = 0; a < 512; a++) begin
        @(posedge clk);
        #1;
        en0 = 1'b1;
        we0 = 1'b1;
        addr0 = 9'(a);
        wdata0 = word_of(a, pass);
        image[a] = wdata0;
      end
    end
    @(posedge clk);
    #1;
    en0 = 1'b0;
    we0 = 1'b0;

    // Reads on both ports, with idle cycles between
    for (int n = 0; n < 400; n++) begin
      int a0;
      int a1;
      logic read0;
      logic read1;
      a0 = (n * 37) % 512;
      a1 = (n * 101 + 3) % 512;
      read0 = (n % 3) != 2;
      read1 = (n % 5) != 4;
      @(posedge clk);
      #1;
      last0 = rdata0;
      last1 = rdata1;
      last_hist = hist_rdata;
      en0 = read0;
      addr0 = 9'(a0);
      en1 = read1;
      addr1 = 9'(a1);
      @(posedge clk);
      #1;
      en0 = 1'b0;
      en1 = 1'b0;
      expect_equal("rdata0 one cycle after the read", rdata0, last0);
      expect_equal("rdata1 one cycle after the read", rdata1, last1);
      @(posedge clk);
      #1;
      expect_equal("rdata0", rdata0, read0 ? image[a0] : last0);
      expect_equal("rdata1", rdata1, read1 ? image[a1] : last1);
      expect_equal("history rdata0", hist_rdata, read0 ? image[a0 % 256 + 256] : last_hist);
      @(posedge clk);
      #1;
      expect_equal("rdata0 held", rdata0, read0 ? image[a0] : last0);
      expect_equal("rdata1 held", rdata1, read1 ? image[a1] : last1);
    end

    // Back-to-back reads on port 1 during writes on port 0
    for (int n = 0; n < 64; n++) begin
      @(posedge clk);
      #1;
      en0 = 1'b1;
      we0 = 1'b1;
      addr0 = 9'(n);
      wdata0 = ~image[n];
      image[n] = wdata0;
      en1 = 1'b1;
      addr1 = 9'(511 - n);
      if (n >= 2)
        expect_equal("rdata1 streaming", rdata1, image[511 - (n - 2)]);
    end
    @(posedge clk);
    #1;
    en0 = 1'b0;
    we0 = 1'b0;
    en1 = 1'b0;
  endtask

  // ==========================================================================
  // Reset synchronizer and synchronizer
  // ==========================================================================

  logic       rst_pin_n = 1'b0;
  logic       scan_mode = 1'b0;
  logic       rst_n;
  logic [2:0] sync_in = '0;
  logic [2:0] sync_out;

  csu_reset_sync reset_sync (
    .clk         (clk),
    .rst_async_n (rst_pin_n),
    .scan_mode   (scan_mode),
    .rst_n       (rst_n)
  );

  csu_sync #(
    .WIDTH (3)
  ) sync (
    .clk (clk),
    .d   (sync_in),
    .q   (sync_out)
  );

  task automatic sync_test();
    for (int n = 0; n < 20; n++) begin
      logic [2:0] previous;
      logic [2:0] value;
      previous = sync_out;
      value = 3'(n * 5 + 1);
      @(negedge clk);
      sync_in = value;
      @(posedge clk);
      #1;
      expect_equal("sync after one edge", 32'(sync_out), 32'(previous));
      @(posedge clk);
      #1;
      expect_equal("sync after two edges", 32'(sync_out), 32'(value));
    end

    for (int n = 0; n < 2; n++) begin
      @(negedge clk);
      #(n * 3.0);
      rst_pin_n = 1'b0;
      @(posedge clk);
      #1;
      expect_equal("reset one edge after assertion", 32'(rst_n), 32'd1);
      @(posedge clk);
      #1;
      expect_equal("reset two edges after assertion", 32'(rst_n), 32'd0);
      @(negedge clk);
      scan_mode = 1'b1;
      #1;
      expect_equal("reset held off in scan", 32'(rst_n), 32'd1);
      @(negedge clk);
      scan_mode = 1'b0;
      #1;
      expect_equal("reset back without scan", 32'(rst_n), 32'd0);
      rst_pin_n = 1'b1;
      @(posedge clk);
      #1;
      expect_equal("reset one edge after release", 32'(rst_n), 32'd0);
      @(posedge clk);
      #1;
      expect_equal("reset two edges after release", 32'(rst_n), 32'd1);
    end
  endtask

  // ==========================================================================
  // Clock gate and clock mux
  // ==========================================================================

  logic clk_scan = 1'b0;
  logic mux_select = 1'b0;
  logic clk_root;
  logic gate_enable = 1'b0;
  logic test_enable = 1'b0;
  logic clk_gated;
  int   gated_edges = 0;
  int   root_edges = 0;
  real  rise_time = -1.0;
  logic watch_pulses = 1'b0;

  always #20 clk_scan = !clk_scan;

  csu_clock_mux clock_mux (
    .clk_func  (clk),
    .clk_scan  (clk_scan),
    .scan_mode (mux_select),
    .clk       (clk_root)
  );

  csu_clock_gate clock_gate (
    .clk         (clk_root),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .clk_gated   (clk_gated)
  );

  always @(posedge clk_gated)
    gated_edges++;

  always @(posedge clk_root)
    root_edges++;

  task automatic count_edges(input int cycles, input int want_root, input int want_gated, input string what);
    int root_start;
    int gated_start;
    root_start = root_edges;
    gated_start = gated_edges;
    #(cycles * PERIOD);
    expect_equal({what, " root edges"}, 32'(root_edges - root_start), 32'(want_root));
    expect_equal({what, " gated edges"}, 32'(gated_edges - gated_start), 32'(want_gated));
  endtask

  task automatic clock_test();
    @(negedge clk);
    #0.1;
    watch_pulses = 1'b1;
    gate_enable = 1'b1;
    count_edges(16, 16, 16, "gate open");
    gate_enable = 1'b0;
    count_edges(16, 16, 0, "gate closed");

    // Enable toggled while the clock is high must not cut a pulse
    for (int n = 0; n < 8; n++) begin
      @(posedge clk);
      #2;
      gate_enable = n[0];
    end
    @(negedge clk);
    gate_enable = 1'b0;
    test_enable = 1'b1;
    count_edges(16, 16, 16, "test enable");
    test_enable = 1'b0;
    count_edges(16, 16, 0, "gate closed again");
    watch_pulses = 1'b0;

    // The select is static in use, so pulses cut by switching it are ignored
    mux_select = 1'b1;
    #(2 * PERIOD);
    count_edges(32, 10, 0, "scan clock");
    gate_enable = 1'b1;
    #0.1;
    count_edges(32, 10, 10, "scan clock gated open");
    gate_enable = 1'b0;
    mux_select = 1'b0;
  endtask

  // Glitch watch: every gated high phase must last half a clock period

  always @(posedge clk_gated)
    rise_time = $realtime;

  always @(negedge clk_gated) begin
    if (watch_pulses && rise_time >= 0.0 && $realtime - rise_time < PERIOD / 2 - 0.01) begin
      errors++;
      $display("ERROR %0t: gated clock pulse of %0.3f ns", $time, $realtime - rise_time);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #100000;
    $display("TEST FAIL watchdog");
    $finish;
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_pin_n = 1'b1;
    sram_test();
    sync_test();
    clock_test();
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

endmodule
