// ============================================================================
// csu_history_tb.sv      Unit test of history writes and port 0 order
// ============================================================================

`timescale 1ns/1ps

module csu_history_tb #(
  parameter int LANES = 4
);

  logic                clk = 1'b0;
  logic                rst_n;
  logic                bin_valid;
  logic [3:0]          slot;
  logic [1:0]          dump_pass;
  logic [LANES*32-1:0] bin_i;
  logic [LANES*32-1:0] bin_q;
  logic                dump_done;
  logic                rd_req;
  logic [7:0]          rd_addr;
  logic                rd_grant;
  logic                rd_valid;
  logic [31:0]         rd_i;
  logic [31:0]         rd_q;
  logic                host_req;
  logic [7:0]          host_addr;
  logic                host_done;

  int                  errors = 0;
  int                  cycle = 0;
  logic [31:0]         model_i [256];
  logic [31:0]         model_q [256];

  csu_history #(.LANES(LANES)) dut (.*);

  always #6.25 clk = !clk;
  always @(posedge clk) cycle++;

  task automatic expect_equal(string what, logic [63:0] seen, logic [63:0] wanted);
    if (seen !== wanted) begin
      $display("FAIL %s: %h, expected %h", what, seen, wanted);
      errors++;
    end
  endtask

  function automatic logic [31:0] value(int s, int p, int l, int q);
    return {q[3:0], 4'h0, s[7:0], p[7:0], l[7:0]};
  endfunction

  // One pass dump of LANES bins; the model takes the bins at 16 slot + b
  task automatic dump(int s, int p);
    @(negedge clk);
    slot      = 4'(s);
    dump_pass = 2'(p);
    for (int l = 0; l < LANES; l++) begin
      bin_i[l*32 +: 32] = value(s, p, l, 0);
      bin_q[l*32 +: 32] = value(s, p, l, 1);
      model_i[16 * s + LANES * p + l] = value(s, p, l, 0);
      model_q[16 * s + LANES * p + l] = value(s, p, l, 1);
    end
    bin_valid = 1'b1;
    @(negedge clk);
    bin_valid = 1'b0;
  endtask

  // Host read: request held until done, data valid with done
  task automatic host_read(int address, output logic [31:0] data_i, output logic [31:0] data_q);
    @(negedge clk);
    host_req  = 1'b1;
    host_addr = 8'(address);
    do @(posedge clk); while (!host_done);
    data_i = rd_i;
    data_q = rd_q;
    @(negedge clk);
    host_req = 1'b0;
  endtask

  // Peak reads of consecutive words, checked in order of grant
  logic [7:0] granted [$];
  always @(posedge clk) begin
    if (rst_n & rd_grant)
      granted.push_back(rd_addr);
    if (rst_n & rd_valid) begin
      logic [7:0] address;
      address = granted.pop_front();
      expect_equal("peak read", {rd_q, rd_i}, {model_q[address], model_i[address]});
    end
  end

  task automatic peak_reads(int first, int count);
    for (int b = 0; b < count; b++) begin
      @(negedge clk);
      rd_req  = 1'b1;
      rd_addr = 8'(first + b);
      do @(posedge clk); while (!rd_grant);
    end
    @(negedge clk);
    rd_req = 1'b0;
  endtask

  // Port 0 order checks
  int write_cycles = 0;
  always @(posedge clk) begin
    if (rst_n & dut.writing)
      write_cycles++;
    if (dut.writing & (rd_grant | dut.host_grant)) begin
      $display("FAIL read granted during a bin write");
      errors++;
    end
    if (rd_req & dut.host_grant) begin
      $display("FAIL host read granted ahead of a peak read");
      errors++;
    end
  end

  initial begin
    logic [31:0] data_i;
    logic [31:0] data_q;
    int          done_count;
    int          host_cycle;
    int          dump_cycle;

    rst_n     = 1'b0;
    bin_valid = 1'b0;
    slot      = 4'd0;
    dump_pass = 2'd0;
    bin_i     = '0;
    bin_q     = '0;
    rd_req    = 1'b0;
    rd_addr   = 8'd0;
    host_req  = 1'b0;
    host_addr = 8'd0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // Four dumps of slot 3, each followed by dump_done
    done_count = 0;
    fork
      for (int p = 0; p < 4; p++) begin
        dump(3, p);
        repeat (20) @(posedge clk);
      end
      repeat (100) begin
        @(posedge clk);
        if (dump_done)
          done_count++;
      end
    join
    expect_equal("dump_done pulses", 64'(done_count), 4);
    expect_equal("write cycles", 64'(write_cycles), 4 * LANES);

    // Host reads back every bin
    for (int b = 0; b < 4 * LANES; b++) begin
      host_read(16 * 3 + b, data_i, data_q);
      expect_equal("host read", {data_q, data_i}, {model_q[48 + b], model_i[48 + b]});
    end

    // Peak reads meet a dump and a host read: writes, then peak, then host
    fork
      dump(4, 0);
      peak_reads(48, 4 * LANES);
      begin
        host_read(48, data_i, data_q);
        expect_equal("host read behind peak reads", {data_q, data_i}, {model_q[48], model_i[48]});
      end
    join
    repeat (4) @(posedge clk);
    expect_equal("peak reads left", 64'(granted.size()), 0);

    // A host read of a word written in the same cycle returns the new value
    fork
      dump(5, 1);
      begin
        @(negedge clk);
        @(negedge clk);
        host_req  = 1'b1;
        host_addr = 8'(16 * 5 + LANES);
        host_cycle = cycle;
        do @(posedge clk); while (!host_done);
        data_i = rd_i;
        data_q = rd_q;
        @(negedge clk);
        host_req = 1'b0;
      end
    join
    dump_cycle = cycle - host_cycle;
    expect_equal("host read during dump", {data_q, data_i}, {model_q[16 * 5 + LANES], model_i[16 * 5 + LANES]});
    if (dump_cycle < LANES + 2) begin
      $display("FAIL host read did not wait for the dump");
      errors++;
    end

    // Slot 15 ends at word 255
    for (int p = 0; p < 4; p++)
      dump(15, p);
    repeat (LANES + 2) @(posedge clk);
    host_read(240 + 4 * LANES - 1, data_i, data_q);
    expect_equal("last word", {data_q, data_i}, {model_q[240 + 4 * LANES - 1], model_i[240 + 4 * LANES - 1]});

    if (errors == 0)
      $display("TEST PASS csu_history LANES=%0d", LANES);
    else
      $display("TEST FAIL csu_history LANES=%0d (%0d errors)", LANES, errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("TEST FAIL csu_history (time-out)");
    $finish;
  end

endmodule
