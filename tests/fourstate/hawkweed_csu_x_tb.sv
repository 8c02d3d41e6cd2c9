// ============================================================================
// hawkweed_csu_x_tb.sv   Four-state reset check of the top level
// ============================================================================

`timescale 1ns/1ps

module hawkweed_csu_x_tb;

  localparam real CORE_PERIOD = 12.5;
  localparam real HOST_PERIOD = 20.0;
  localparam real HOST_OFFSET = 3.1;
  localparam real HOST_SKEW   = 1.0;
  localparam real SETTLE      = 300.0;
  localparam int  HOST_LIMIT  = 100;
  localparam real TIME_LIMIT  = 20000.0;

  logic        clk_core;
  logic        clk_smp;
  logic        clk_host;
  logic [95:0] adc_data;
  logic        adc_valid;
  logic        chirp_start;
  logic [15:0] chirp_index;
  logic [95:0] corr_data;
  logic        corr_valid;
  logic        host_req;
  logic        host_we;
  logic [10:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        rst_core_n;
  logic        rst_smp_n;
  logic        rst_host_n;
  logic        clk_scan;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  hawkweed_csu dut (
    .clk_core    (clk_core),
    .clk_smp     (clk_smp),
    .clk_host    (clk_host),
    .adc_data    (adc_data),
    .adc_valid   (adc_valid),
    .chirp_start (chirp_start),
    .chirp_index (chirp_index),
    .corr_data   (corr_data),
    .corr_valid  (corr_valid),
    .host_req    (host_req),
    .host_we     (host_we),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_ack    (host_ack),
    .host_rdata  (host_rdata),
    .rst_core_n  (rst_core_n),
    .rst_smp_n   (rst_smp_n),
    .rst_host_n  (rst_host_n),
    .clk_scan    (clk_scan),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Result
  // ==========================================================================

  string failure = "";

  task automatic fail(input string reason);
    if (failure == "")
      failure = reason;
  endtask

  task automatic finish_run();
    if (failure == "")
      $display("fourstate: PASS");
    else
      $display("fourstate: FAIL %s", failure);
    $finish(0);
  endtask

  initial begin
    #(TIME_LIMIT);
    fail($sformatf("time limit of %0.0f ns reached", TIME_LIMIT));
    finish_run();
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_smp rises with every fourth rising edge of clk_core
  initial begin
    int phase;
    clk_core = 1'b0;
    clk_smp  = 1'b0;
    phase    = 0;
    #(CORE_PERIOD / 2.0);
    forever begin
      clk_core = 1'b1;
      if (phase == 0) clk_smp = 1'b1;
      if (phase == 2) clk_smp = 1'b0;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
      phase = (phase + 1) % 4;
    end
  end

  // The offset keeps clk_host edges off the clk_core grid.
  initial begin
    clk_host = 1'b0;
    #(HOST_OFFSET);
    forever begin
      clk_host = 1'b1;
      #(HOST_PERIOD / 2.0);
      clk_host = 1'b0;
      #(HOST_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  bit watching = 1'b0;

  task automatic check_controls(input string when);
    if ($isunknown(corr_valid))
      fail($sformatf("corr_valid is %b %s (%0.1f ns)", corr_valid, when, $realtime));
    if ($isunknown(host_ack))
      fail($sformatf("host_ack is %b %s (%0.1f ns)", host_ack, when, $realtime));
    if ($isunknown(scan_out))
      fail($sformatf("scan_out is %b %s (%0.1f ns)", scan_out, when, $realtime));
  endtask

  always @(corr_valid or host_ack or scan_out)
    if (watching)
      check_controls("after reset release");

  // ==========================================================================
  // Register port
  // ==========================================================================

  // Inputs change 1 ns after a clk_host edge, and host_ack is sampled there.
  task automatic host_read(input logic [10:0] address, output logic [31:0] data, output bit done);
    int cycles;
    @(posedge clk_host);
    #(HOST_SKEW);
    host_req  = 1'b1;
    host_we   = 1'b0;
    host_addr = address;
    done      = 1'b0;
    cycles    = 0;
    while (!done && cycles < HOST_LIMIT) begin
      @(posedge clk_host);
      #(HOST_SKEW);
      done = host_ack === 1'b1;
      cycles++;
    end
    data     = host_rdata;
    host_req = 1'b0;
    @(posedge clk_host);
    #(HOST_SKEW);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    real         reset_length;
    logic [31:0] lanes;
    bit          done;

    reset_length = 400.0;
    void'($value$plusargs("reset_ns=%f", reset_length));

    // Inputs and resets
    clk_scan    = 1'b0;
    scan_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = 8'd0;
    adc_data    = 96'd0;
    adc_valid   = 1'b0;
    chirp_start = 1'b0;
    chirp_index = 16'd0;
    host_req    = 1'b0;
    host_we     = 1'b0;
    host_addr   = 11'd0;
    host_wdata  = 32'd0;
    rst_core_n  = 1'b0;
    rst_smp_n   = 1'b0;
    rst_host_n  = 1'b0;

    #(reset_length);
    rst_core_n = 1'b1;
    rst_smp_n  = 1'b1;
    rst_host_n = 1'b1;

    // Release check
    watching = 1'b1;
    check_controls("at reset release");
    #(SETTLE);
    check_controls("after reset release");
    if ($isunknown(corr_data))
      $display("note: corr_data has X or Z bits (%h), no reset by design", corr_data);
    else
      $display("note: corr_data is defined (%h)", corr_data);
    if ($isunknown(host_rdata))
      $display("note: host_rdata has X or Z bits (%h), no reset by design", host_rdata);
    else
      $display("note: host_rdata is defined (%h)", host_rdata);
    if (failure != "")
      finish_run();

    // LANES read
    host_read(11'h019, lanes, done);
    if (!done)
      fail($sformatf("no host_ack within %0d clk_host cycles for a read of 0x019", HOST_LIMIT));
    else if ($isunknown(lanes))
      fail($sformatf("LANES read returned %h", lanes));
    else if (lanes !== 32'd3)
      fail($sformatf("LANES read returned %0d, expected 3", lanes));
    else
      $display("note: LANES read returned %0d", lanes);
    finish_run();
  end

endmodule
