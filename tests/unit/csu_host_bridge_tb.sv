// ============================================================================
// csu_host_bridge_tb.sv  Register port crossing under traffic and resets
// ============================================================================

`timescale 1ns/1ps

module csu_host_bridge_tb;

  localparam int    IDS        = 8192;
  localparam int    ADDRESSES  = 16;
  localparam real   RESET_NS   = 400.0;
  localparam int    ACK_CYCLES = 2500;

  // ==========================================================================
  // Random source
  // ==========================================================================

  int unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned below(input int unsigned limit);
    return random32() % limit;
  endfunction

  // ==========================================================================
  // Clocks, resets and the bridge
  // ==========================================================================

  real   host_period;
  real   core_period;
  logic  clk_host = 1'b0;
  logic  clk_core = 1'b0;
  logic  rst_host_pin_n = 1'b0;
  logic  rst_core_pin_n = 1'b0;
  logic  rst_host_n;
  logic  rst_core_n;
  logic  core_in_reset_host;

  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [10:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        core_req;
  logic        core_we;
  logic [10:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;

  csu_reset_sync host_reset (
    .clk         (clk_host),
    .rst_async_n (rst_host_pin_n),
    .scan_mode   (1'b0),
    .rst_n       (rst_host_n)
  );

  csu_reset_sync core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_pin_n),
    .scan_mode   (1'b0),
    .rst_n       (rst_core_n)
  );

  csu_sync core_state_sync (
    .clk (clk_host),
    .d   (!rst_core_n),
    .q   (core_in_reset_host)
  );

  csu_host_bridge dut (.*);

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  logic        request_we    [IDS];
  logic [10:0] request_addr  [IDS];
  logic [31:0] request_wdata [IDS];
  int          executions    [IDS];
  int          issue_resets  [IDS];
  logic [31:0] read_value    [IDS];
  int          issued;
  int          current_id;
  int          last_executed;
  int          acks;
  int          abandoned;
  int          repeated;
  int          errors;
  int          reset_count;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, text);
  endtask

  // ==========================================================================
  // Host
  // ==========================================================================

  logic want_request = 1'b0;
  logic abandon_on_reset = 1'b0;
  logic back_to_back = 1'b1;
  logic sweep_kind_set = 1'b0;
  logic sweep_we = 1'b0;
  int   gap = 0;
  int   waited = 0;
  logic host_ack_last = 1'b0;

  always @(posedge clk_host) begin
    host_ack_last <= host_ack;
    if (host_ack === 1'b1 && host_ack_last === 1'b1)
      fail("host_ack longer than one cycle");

    if (host_ack === 1'b1) begin
      if (!host_req) begin
        fail("spurious host_ack with no request");
      end else begin
        acks++;
        if (executions[current_id] == 0)
          fail($sformatf("ack of request %0d that clk_core never performed", current_id));
        else if (!request_we[current_id] && host_rdata !== read_value[current_id])
          fail($sformatf("read %0d returned %h, expected %h", current_id, host_rdata, read_value[current_id]));
        host_req <= 1'b0;
        gap <= back_to_back ? 0 : int'(below(3));
      end
    end else if (host_ack !== 1'b0 && rst_host_n === 1'b1) begin
      fail("host_ack unknown");
    end

    if (host_req && !rst_host_n && abandon_on_reset) begin
      host_req <= 1'b0;
      abandoned++;
      gap <= 0;
    end else if (!host_req && gap > 0) begin
      gap <= gap - 1;
    end else if (!host_req && want_request && rst_host_n && issued < IDS - 1) begin
      issued++;
      current_id = issued;
      request_we[issued]    = sweep_kind_set ? sweep_we : below(2) == 0;
      request_addr[issued]  = 11'(below(ADDRESSES) * 97);
      request_wdata[issued] = {16'(issued), 16'(below(65536))};
      executions[issued]    = 0;
      issue_resets[issued]  = reset_count - int'(!rst_host_pin_n || !rst_core_pin_n);
      host_req   <= 1'b1;
      host_we    <= request_we[issued];
      host_addr  <= request_addr[issued];
      host_wdata <= request_wdata[issued];
    end

    if (host_req && !(host_ack === 1'b1) && rst_host_pin_n && rst_core_pin_n) begin
      waited <= waited + 1;
      if (waited == ACK_CYCLES)
        fail($sformatf("request %0d not acknowledged within %0d cycles", current_id, ACK_CYCLES));
    end else begin
      waited <= 0;
    end
  end

  // ==========================================================================
  // Register block
  // ==========================================================================

  logic [31:0] memory [ADDRESSES * 97];
  logic        pending = 1'b0;
  logic        instant = 1'b0;
  logic        done_late = 1'b0;
  int          latency = 0;
  int unsigned long_odds = 4;
  logic        held_we;
  logic [10:0] held_addr;
  logic [31:0] held_wdata;

  initial begin
    for (int a = 0; a < ADDRESSES * 97; a++)
      memory[a] = 32'hDEAD0000 | 32'(a);
  end

  assign core_done  = (core_req & instant) | done_late;
  assign core_rdata = memory[core_addr];

  function automatic int match(input logic we, input logic [10:0] addr, input logic [31:0] wdata);
    for (int id = issued; id > 0 && id > issued - 64; id--)
      if (request_we[id] == we && request_addr[id] == addr && request_wdata[id] == wdata)
        return id;
    return 0;
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      pending   <= 1'b0;
      done_late <= 1'b0;
    end else begin
      if (core_req) begin
        if (pending)
          fail("core_req while an access is pending");
        held_we    <= core_we;
        held_addr  <= core_addr;
        held_wdata <= core_wdata;
        if (!core_done) begin
          pending <= 1'b1;
          latency <= below(long_odds) == 0 ? 40 + int'(below(1200)) : int'(below(6));
        end
      end

      if (pending && !done_late) begin
        if (latency == 0)
          done_late <= 1'b1;
        else
          latency <= latency - 1;
      end else begin
        done_late <= 1'b0;
      end

      if (core_done) begin
        int id;
        pending <= 1'b0;
        if (!core_req && (core_we !== held_we || core_addr !== held_addr || core_wdata !== held_wdata))
          fail("core bus changed during an access");
        id = match(core_we, core_addr, core_wdata);
        if (id == 0) begin
          fail($sformatf("mixed access: we %b addr %h data %h", core_we, core_addr, core_wdata));
        end else begin
          if (id < last_executed)
            fail($sformatf("request %0d performed after request %0d", id, last_executed));
          if (executions[id] > 0) begin
            repeated++;
            if (issue_resets[id] == reset_count)
              fail($sformatf("request %0d performed twice with no reset since its issue", id));
          end
          last_executed = id;
          executions[id]++;
          read_value[id] = memory[core_addr];
          if (core_we)
            memory[core_addr] <= core_wdata;
        end
      end
    end
    instant <= below(4) == 0;
  end

  always @(negedge rst_core_pin_n or negedge rst_host_pin_n)
    reset_count++;

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic pulse_reset(input logic host, input logic core, input real length);
    abandon_on_reset = below(2) == 0;
    if (host)
      rst_host_pin_n = 1'b0;
    if (core)
      rst_core_pin_n = 1'b0;
    #(length);
    rst_host_pin_n = 1'b1;
    rst_core_pin_n = 1'b1;
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk_host);
      quiet = (host_req || pending || dut.busy_flag) ? 0 : quiet + 1;
    end
  endtask

  int    seed;
  int    requests;
  string sweep;
  int    span;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    void'(random32());
    host_period = 20.0 * (0.95 + 0.1 * below(1000) / 1000.0);
    core_period = 12.5 * (0.95 + 0.1 * below(1000) / 1000.0);
    $display("seed %0d, clk_host %.3f ns, clk_core %.3f ns", seed, host_period, core_period);
    fork
      begin
        #(below(20000) / 1000.0);
        forever #(host_period / 2) clk_host = !clk_host;
      end
      begin
        #(below(12500) / 1000.0);
        forever #(core_period / 2) clk_core = !clk_core;
      end
    join_none
  end

  initial begin
    #1000000000;
    $display("TEST FAIL watchdog");
    $finish;
  end

  initial begin
    errors = 0;
    issued = 0;
    acks = 0;
    abandoned = 0;
    repeated = 0;
    last_executed = 0;
    reset_count = 0;
    #1;
    if (!$value$plusargs("sweep=%s", sweep))
      sweep = "random";
    #(RESET_NS + 100.0);
    rst_host_pin_n = 1'b1;
    rst_core_pin_n = 1'b1;

    if (sweep == "random") begin
      if (!$value$plusargs("requests=%d", requests))
        requests = 2000;
      want_request = 1'b1;
      fork
        begin
          while (issued < requests) begin
            back_to_back = below(2) == 0;
            @(posedge clk_host);
          end
        end
        begin
          while (issued < requests) begin
            #(below(6000));
            pulse_reset(below(3) != 1, below(3) != 0, RESET_NS + below(400));
          end
        end
      join
      want_request = 1'b0;
      wait_idle();
    end else begin
      logic host;
      logic core;
      host = sweep == "host" || sweep == "both";
      core = sweep == "core" || sweep == "both";
      sweep_kind_set = 1'b1;
      long_odds = 2;
      span = core && !host ? 52 : 32;
      for (int kind = 0; kind < 2; kind++) begin
        for (int delay = 0; delay < span; delay++) begin
          wait_idle();
          sweep_we = kind == 1;
          want_request = 1'b1;
          @(posedge host_req);
          for (int n = 0; n < delay; n++) begin
            if (host)
              @(posedge clk_host);
            else
              @(posedge clk_core);
          end
          #(below(1000) / 1000.0 * (host ? host_period : core_period));
          pulse_reset(host, core, RESET_NS);
          repeat (6) @(posedge clk_host);
          want_request = 1'b0;
        end
      end
      wait_idle();
    end

    $display("requests %0d, acks %0d, abandoned %0d, repeated %0d, errors %0d",
             issued, acks, abandoned, repeated, errors);
    if (errors == 0 && acks > 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

endmodule
