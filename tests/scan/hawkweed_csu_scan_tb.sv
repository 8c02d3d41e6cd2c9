// ============================================================================
// hawkweed_csu_scan_tb.sv  Scan shift bench of the netlist
// ============================================================================

`timescale 1ns/1ps

module hawkweed_csu_scan_tb;

  localparam real SCAN_PERIOD = 40.0;
  localparam int  CHAINS      = 8;
  localparam int  MAX_CYCLES  = 65536;

  logic        clk_core;
  logic        clk_smp;
  logic        clk_host;
  logic [95:0] adc_data;
  logic        adc_valid;
  logic        chirp_start;
  logic [15:0] chirp_index;
  wire  [95:0] corr_data;
  wire         corr_valid;
  logic        host_req;
  logic        host_we;
  logic [10:0] host_addr;
  logic [31:0] host_wdata;
  wire         host_ack;
  wire  [31:0] host_rdata;
  logic        rst_core_n;
  logic        rst_smp_n;
  logic        rst_host_n;
  logic        clk_scan;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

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
  // Shift
  // ==========================================================================

  logic [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
  string             stimulus;
  string             response;
  int                cycles;
  int                log;

  initial begin
    clk_core    = 1'b0;
    clk_smp     = 1'b0;
    clk_host    = 1'b0;
    clk_scan    = 1'b0;
    adc_data    = '0;
    adc_valid   = 1'b0;
    chirp_start = 1'b0;
    chirp_index = '0;
    host_req    = 1'b0;
    host_we     = 1'b0;
    host_addr   = '0;
    host_wdata  = '0;
    scan_mode   = 1'b1;
    scan_en     = 1'b1;
    scan_in     = '0;

    // Reset pins, held for the whole run
    rst_core_n = 1'b1;
    rst_smp_n  = 1'b1;
    rst_host_n = 1'b1;
    if ($test$plusargs("rst_core"))
      rst_core_n = 1'b0;
    if ($test$plusargs("rst_smp"))
      rst_smp_n = 1'b0;
    if ($test$plusargs("rst_host"))
      rst_host_n = 1'b0;

    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("response=%s", response) ||
        !$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("scan bench: FAIL plusargs");
      $finish;
    end
    $readmemb(stimulus, pattern, 0, cycles - 1);
    log = $fopen(response, "w");
    if (log == 0) begin
      $display("scan bench: FAIL cannot write %s", response);
      $finish;
    end

    // scan_out is read at the end of the low phase, before the rising edge
    // that takes the next bit, and scan_in changes at the same point.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SCAN_PERIOD / 2);
      $fdisplay(log, "%b", scan_out);
      scan_in = pattern[cycle];
      #(SCAN_PERIOD / 4);
      clk_scan = 1'b1;
      #(SCAN_PERIOD / 4);
      clk_scan = 1'b0;
    end
    #(SCAN_PERIOD / 2);
    $fdisplay(log, "%b", scan_out);

    $fclose(log);
    $display("scan bench: DONE %0d cycles", cycles);
    $finish;
  end

endmodule
