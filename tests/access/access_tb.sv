// ============================================================================
// access_tb.sv           Register port access times under chirp load
// ============================================================================

`timescale 1ns/1ps

module access_tb #(
  parameter int LANES = 3
);

  localparam int  SAMPLES      = 1024;
  localparam int  CASE_CHIRPS  = 8;
  localparam real CORE_PERIOD  = 12.5;
  localparam real HOST_SKEW    = 1.0;
  localparam real ADC_SKEW     = 2.0;
  localparam int  HOST_TIMEOUT = 2000;
  localparam real TIME_LIMIT   = 1.0e9;

  localparam logic [10:0] CTRL        = 11'h000;
  localparam logic [10:0] ERROR       = 11'h002;
  localparam logic [10:0] TAU_TARGET  = 11'h00B;
  localparam logic [10:0] CHIRP_COUNT = 11'h010;
  localparam logic [10:0] DROP_COUNT  = 11'h011;
  localparam logic [10:0] ABORT_COUNT = 11'h012;
  localparam logic [10:0] PEAK_MIN    = 11'h01A;
  localparam logic [10:0] TABLE       = 11'h200;
  localparam logic [10:0] HIST_I      = 11'h400;
  localparam logic [10:0] HIST_Q      = 11'h500;
  localparam logic [10:0] HIST_END    = 11'h600;

  localparam int AIM_NONE = 0;
  localparam int AIM_DUMP = 1;
  localparam int AIM_PEAK = 2;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk_core;
  logic        clk_smp;
  logic        clk_host;
  logic        rst_core_n;
  logic        rst_smp_n;
  logic        rst_host_n;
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
  logic [7:0]  scan_out;

  hawkweed_csu #(
    .LANES (LANES)
  ) dut (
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
    .clk_scan    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================

  real   host_period      = 20.08;
  real   host_offset;
  int    seed             = 1;
  int    chirps           = 100;
  int    interval         = 0;
  int    stopped_accesses = 4000;
  string case_folder      = "workload/";
  string traffic          = "mixed";
  string out_name         = "access.csv";
  bit    configured       = 1'b0;
  int    out_file;

  // The offset is an odd multiple of 10 ps and the clock periods in use are
  // multiples of 20 ps, so a clk_host edge never falls exactly on a clk_core
  // edge, where the zero-delay synchronizers would race.
  initial begin
    void'($value$plusargs("host_period_ns=%f", host_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("chirps=%d", chirps));
    void'($value$plusargs("interval=%d", interval));
    void'($value$plusargs("stopped=%d", stopped_accesses));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("traffic=%s", traffic));
    void'($value$plusargs("out=%s", out_name));
    void'($urandom(seed));
    host_offset = 0.21 + 0.02 * real'($urandom_range(600));

    out_file = $fopen(out_name, "w");
    if (out_file == 0) begin
      $display("ERROR cannot open %s", out_name);
      $finish;
    end
    $fdisplay(out_file, "kind,address,write,cycles,edge_after_ack,gap,wait,peak,dump,phase,aim");
    $display("LANES %0d, clk_host %0.4f ns, offset %0.3f ns, seed %0d, %0d chirps, interval %0d, %0d accesses while stopped, %s traffic",
             LANES, host_period, host_offset, seed, chirps, interval, stopped_accesses, traffic);
    configured = 1'b1;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int core_phase = 0;

  initial begin
    clk_core = 1'b0;
    clk_smp  = 1'b0;
    wait (configured);
    #(CORE_PERIOD);
    forever begin
      clk_core = 1'b1;
      if (core_phase == 0) clk_smp = 1'b1;
      if (core_phase == 2) clk_smp = 1'b0;
      #(CORE_PERIOD / 2.0);
      clk_core   = 1'b0;
      #(CORE_PERIOD / 2.0);
      core_phase = (core_phase + 1) % 4;
    end
  end

  initial begin
    clk_host = 1'b0;
    wait (configured);
    #(host_offset);
    forever begin
      clk_host = 1'b1;
      #(host_period / 2.0);
      clk_host = 1'b0;
      #(host_period / 2.0);
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0] meta_mem  [0:7];
  logic [43:0] setup_mem [0:1023];
  logic [95:0] adc_mem   [0:CASE_CHIRPS*SAMPLES-1];
  logic [31:0] table_mem [0:511];
  logic [31:0] tau_target_value;
  int          setup_writes;

  task automatic load_vectors();
    logic [10:0] address;
    $readmemh({case_folder, "meta.hex"},  meta_mem);
    $readmemh({case_folder, "setup.hex"}, setup_mem);
    $readmemh({case_folder, "adc.hex"},   adc_mem);
    setup_writes = meta_mem[4];
    foreach (table_mem[i]) table_mem[i] = 'x;
    tau_target_value = 'x;
    for (int i = 0; i < setup_writes; i++) begin
      address = setup_mem[i][42:32];
      if (address >= TABLE && address < TABLE + 11'd512) table_mem[address - TABLE] = setup_mem[i][31:0];
      if (address == TAU_TARGET) tau_target_value = setup_mem[i][31:0];
    end
  endtask

  // ==========================================================================
  // Access monitor
  // ==========================================================================

  longint      host_edge      = 0;
  longint      accept_edge    = 0;
  longint      last_ack_edge  = -1;
  longint      edge_after_ack = -1;
  bit          flag_last      = 1'b0;
  int          current_gap    = -1;
  int          current_aim    = AIM_NONE;
  int          accept_gap     = -1;
  int          accept_aim     = AIM_NONE;
  logic [10:0] accept_address;
  logic        accept_write;
  realtime     accept_time;
  real         accept_phase;
  int          accesses       = 0;
  int          granted_wait   = -1;
  int          granted_peak   = -1;
  int          granted_dump   = -1;

  always @(posedge clk_host) host_edge++;

  // Sample 0.5 ns after the edge, once the bridge flops have settled
  always @(posedge clk_host) begin
    longint  count;
    realtime edge_time;
    edge_time = $realtime;
    #(0.5);
    count = host_edge;

    if (dut.u_host_bridge.request_flag === 1'b1 && !flag_last) begin
      accept_edge    = count;
      accept_address = dut.u_host_bridge.host_addr_held;
      accept_write   = dut.u_host_bridge.host_we_held;
      accept_gap     = current_gap;
      accept_aim     = current_aim;
      accept_time    = edge_time;
      accept_phase   = edge_time - CORE_PERIOD * $floor(edge_time / CORE_PERIOD);
      edge_after_ack = last_ack_edge < 0 ? -1 : count - last_ack_edge;
      granted_wait   = -1;
      granted_peak   = -1;
      granted_dump   = -1;
    end
    flag_last = dut.u_host_bridge.request_flag === 1'b1;

    if (host_ack === 1'b1) begin
      $fdisplay(out_file, "%0d,%03x,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0.3f,%0d",
                access_kind(accept_address), accept_address, accept_write, count - accept_edge,
                edge_after_ack, accept_gap, granted_wait, granted_peak, granted_dump,
                accept_phase, accept_aim);
      last_ack_edge = count;
      accesses++;
    end
  end

  // 0 register, 1 table, 2 history, 3 unmapped
  function automatic int access_kind(input logic [10:0] address);
    if (address < TABLE) return 0;
    if (address < HIST_I) return 1;
    if (address < HIST_END) return 2;
    return 3;
  endfunction

  // ==========================================================================
  // History port monitor
  // ==========================================================================

  bit      waiting       = 1'b0;
  int      wait_cycles;
  int      peak_cycles;
  int      dump_cycles;
  int      arrival_edges = 0;

  // Host read wait, split into dump and peak search cycles
  always @(posedge clk_core) begin
    realtime edge_time;
    edge_time = $realtime;
    #(0.1);
    if (dut.u_history.host_req === 1'b1 && dut.u_history.host_wait === 1'b0) begin
      if (!waiting) begin
        waiting       = 1'b1;
        wait_cycles   = 0;
        peak_cycles   = 0;
        dump_cycles   = 0;
        arrival_edges = int'((edge_time - accept_time + accept_phase) / CORE_PERIOD);
      end
      if (dut.u_history.host_grant === 1'b1) begin
        granted_wait = wait_cycles;
        granted_peak = peak_cycles;
        granted_dump = dump_cycles;
        waiting      = 1'b0;
      end else begin
        wait_cycles++;
        if (dut.u_history.writing === 1'b1) dump_cycles++;
        else if (dut.u_history.rd_req === 1'b1) peak_cycles++;
      end
    end
  end

  // Port 0 busy periods
  // Each is stored as the first blocked clk_core edge after the chirp's
  // first bin dump: 1 and 2 for the writes of the second and third dumps,
  // 3 for the bin reads of the peak search. Dump writes begin one cycle
  // after bin_valid.
  realtime first_dump_time = 0.0;
  int      first_dumps     = 0;
  realtime busy_offset [1:3];
  bit      busy_known  [1:3] = '{1'b0, 1'b0, 1'b0};
  bit      search_armed      = 1'b0;
  logic    rd_req_last       = 1'b0;

  always @(posedge clk_core) begin
    realtime edge_time;
    edge_time = $realtime;
    #(0.1);
    if (dut.u_history.bin_valid === 1'b1) begin
      if (dut.u_history.dump_pass === 2'd0) begin
        first_dump_time = edge_time;
        first_dumps++;
      end else if (dut.u_history.dump_pass !== 2'd3) begin
        busy_offset[dut.u_history.dump_pass] = edge_time + CORE_PERIOD - first_dump_time;
        busy_known[dut.u_history.dump_pass]  = 1'b1;
      end
      search_armed = 1'b1;
    end
    if (search_armed && dut.u_history.rd_req === 1'b1 && rd_req_last !== 1'b1) begin
      busy_offset[3] = edge_time - first_dump_time;
      busy_known[3]  = 1'b1;
      search_armed   = 1'b0;
    end
    rd_req_last = dut.u_history.rd_req;
  end

  int words = 0;
  always @(posedge clk_core) if (corr_valid === 1'b1) words++;

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  bit      streaming_done = 1'b0;
  realtime stream_end     = 0.0;

  // A dropped chirp sends no word, so the traffic stops 100 us after the
  // last strobe at the latest.
  function automatic bit traffic_done();
    return streaming_done && (words >= chirps || $realtime > stream_end + 1.0e5);
  endfunction

  task automatic smp_tick();
    @(posedge clk_smp);
    #(ADC_SKEW);
  endtask

  // A fixed interval makes the chirps periodic, so the clk_host edges slip
  // against every busy period by the same step from chirp to chirp.
  task automatic stream_chirps();
    int length;
    for (int k = 0; k < chirps; k++) begin
      length = interval > 0 ? interval : $urandom_range(1280, 1500);
      for (int c = 0; c < length; c++) begin
        smp_tick();
        chirp_start = (c == 0);
        chirp_index = (c == 0) ? 16'(k) : 16'($urandom);
        adc_valid   = c < SAMPLES;
        adc_data    = c < SAMPLES ? adc_mem[(k % CASE_CHIRPS) * SAMPLES + c] : '0;
      end
    end
    smp_tick();
    chirp_start    = 1'b0;
    adc_valid      = 1'b0;
    stream_end     = $realtime;
    streaming_done = 1'b1;
  endtask

  // ==========================================================================
  // Host driver
  // ==========================================================================

  int     table_errors  = 0;
  longint ack_seen_edge = -1;

  task automatic finish_run(input string verdict);
    $fclose(out_file);
    $display("accesses %0d, words %0d, table read mismatches %0d", accesses, words, table_errors);
    $display("RUN %s", verdict);
    $finish;
  endtask

  // Raise now, hold until host_ack is seen, then drop
  task automatic request(input bit write, input logic [10:0] address, input logic [31:0] data,
                         output logic [31:0] result);
    int cycles;
    host_req   = 1'b1;
    host_we    = write;
    host_addr  = address;
    host_wdata = write ? data : $urandom;
    cycles     = 0;
    forever begin
      @(posedge clk_host);
      #(HOST_SKEW);
      cycles++;
      if (host_ack === 1'b1) begin
        ack_seen_edge = host_edge;
        break;
      end
      if (cycles >= HOST_TIMEOUT) begin
        if (write) $write("ERROR no host_ack for a write");
        else $write("ERROR no host_ack for a read");
        $display(" of 0x%03x within %0d clk_host cycles at %0.1f ns (sequencer state %0d, peak rd_req %b)",
                 address, HOST_TIMEOUT, $realtime, dut.u_sequencer.state, dut.u_history.rd_req);
        finish_run("FAIL");
      end
    end
    result   = host_rdata;
    host_req = 1'b0;
  endtask

  // With gap 0 the request is raised on the edge after the one that showed
  // host_ack, so the host holds it low for exactly one cycle. The gap is
  // recorded only when the access follows the last one directly.
  task automatic host_access(input bit write, input logic [10:0] address, input logic [31:0] data,
                             input int gap, output logic [31:0] result);
    repeat (gap + 1) begin
      @(posedge clk_host);
      #(HOST_SKEW);
    end
    current_gap = host_edge == ack_seen_edge + gap + 1 ? gap : -1;
    current_aim = AIM_NONE;
    request(write, address, data, result);
  endtask

  function automatic int draw_gap();
    return ($urandom_range(99) < 80) ? 0 : $urandom_range(1, 5);
  endfunction

  function automatic logic [10:0] register_address();
    logic [10:0] address;
    address = 11'($urandom_range(27));
    if (address == 11'h00F) address = 11'h010;
    return address;
  endfunction

  function automatic logic [10:0] history_address();
    return ($urandom_range(1) ? HIST_Q : HIST_I) + 11'($urandom_range(255));
  endfunction

  // ==========================================================================
  // Aimed reads
  // ==========================================================================

  // A read taken by a clk_host edge in the clk_core cycle that starts at
  // window reaches port 0 in the first busy cycle and waits for the whole
  // busy period. The request is raised so that the first clk_host edge at or
  // after window takes it, which lands in that cycle for 12.5 ns of every
  // clk_host period.
  task automatic aimed_read(input realtime busy_time, input int aim);
    realtime window;
    logic [31:0] value;
    window = busy_time - arrival_edges * CORE_PERIOD;
    @(posedge clk_host);
    if ($realtime + host_period >= window) return;
    while ($realtime + 2.0 * host_period < window) @(posedge clk_host);
    @(posedge clk_host);
    #(HOST_SKEW);
    current_gap = -1;
    current_aim = aim;
    request(1'b0, history_address(), 32'd0, value);
  endtask

  // Reads into the second and third dumps and the peak search of one chirp
  task automatic aimed_chirp();
    int      count;
    realtime base;
    count = first_dumps;
    while (first_dumps == count && !traffic_done()) @(posedge clk_core);
    if (first_dumps == count) return;
    base = first_dump_time;
    for (int busy = 1; busy <= 3; busy++) begin
      if (busy_known[busy] && arrival_edges > 0)
        aimed_read(base + busy_offset[busy], busy == 3 ? AIM_PEAK : AIM_DUMP);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;
    logic [10:0] address;
    logic [31:0] processed;
    logic [31:0] dropped;
    logic [31:0] aborted;
    int          roll;
    int          word;

    rst_core_n  = 1'b0;
    rst_smp_n   = 1'b0;
    rst_host_n  = 1'b0;
    host_req    = 1'b0;
    host_we     = 1'b0;
    host_addr   = '0;
    host_wdata  = '0;
    adc_valid   = 1'b0;
    adc_data    = '0;
    chirp_start = 1'b0;
    chirp_index = '0;
    wait (configured);
    load_vectors();
    #(1000.0);
    rst_core_n = 1'b1;
    #(7.3);
    rst_smp_n = 1'b1;
    #(11.1);
    rst_host_n = 1'b1;
    repeat (40) @(posedge clk_host);

    // Setup without the enable
    for (int i = 0; i < setup_writes; i++) begin
      address = setup_mem[i][42:32];
      if (address != CTRL) host_access(1'b1, address, setup_mem[i][31:0], 0, value);
    end

    // Accesses while stopped
    for (int n = 0; n < stopped_accesses; n++) begin
      roll = $urandom_range(99);
      word = $urandom_range(511);
      if (roll < 35) begin
        host_access(1'b1, TABLE + 11'(word), table_mem[word], draw_gap(), value);
      end else if (roll < 70) begin
        host_access(1'b0, TABLE + 11'(word), 32'd0, draw_gap(), value);
        if (value !== table_mem[word]) table_errors++;
      end else if (roll < 85) begin
        host_access(1'b0, register_address(), 32'd0, draw_gap(), value);
      end else if (roll < 95) begin
        host_access(1'b1, TAU_TARGET, tau_target_value, draw_gap(), value);
      end else begin
        host_access(1'b0, history_address(), 32'd0, draw_gap(), value);
      end
    end

    // Enable and loop, then traffic during back-to-back chirps
    host_access(1'b1, CTRL, 32'h3, 0, value);
    fork
      stream_chirps();
    join_none

    // The first read gives the arrival latency for the aimed reads
    if (traffic == "aimed") host_access(1'b0, history_address(), 32'd0, 0, value);

    while (!traffic_done()) begin
      roll = $urandom_range(99);
      if (traffic == "aimed") begin
        aimed_chirp();
      end else if (roll < 60) begin
        host_access(1'b0, history_address(), 32'd0, draw_gap(), value);
      end else if (roll < 80) begin
        host_access(1'b0, register_address(), 32'd0, draw_gap(), value);
      end else if (roll < 84) begin
        host_access(1'b1, PEAK_MIN, 32'd0, draw_gap(), value);
      end else if (roll < 88) begin
        host_access(1'b1, ERROR, 32'd0, draw_gap(), value);
      end else if (roll < 92) begin
        host_access(1'b1, TAU_TARGET, tau_target_value, draw_gap(), value);
      end else if (roll < 96) begin
        host_access(1'b0, TABLE + 11'($urandom_range(511)), 32'd0, draw_gap(), value);
      end else begin
        host_access(1'b1, TABLE + 11'($urandom_range(511)), 32'($urandom), draw_gap(), value);
      end
      if ($realtime > TIME_LIMIT) begin
        $display("ERROR run exceeded %0.0f ns of simulated time with %0d words", TIME_LIMIT, words);
        finish_run("FAIL");
      end
    end

    // Counters
    host_access(1'b0, CHIRP_COUNT, 32'd0, 0, processed);
    host_access(1'b0, DROP_COUNT, 32'd0, 0, dropped);
    host_access(1'b0, ABORT_COUNT, 32'd0, 0, aborted);
    if (processed != 32'(chirps) || dropped != 0 || aborted != 0) $write("ERROR %0d chirps sent, ", chirps);
    $display("CHIRP_COUNT %0d, DROP_COUNT %0d, ABORT_COUNT %0d", processed, dropped, aborted);
    if (table_errors != 0) $display("ERROR %0d table read mismatches", table_errors);
    finish_run(table_errors == 0 && processed == 32'(chirps) && dropped == 0 && aborted == 0 ? "DONE" : "FAIL");
  end

endmodule
