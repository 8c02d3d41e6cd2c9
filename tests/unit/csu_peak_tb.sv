// ============================================================================
// csu_peak_tb.sv         Unit testbench of csu_peak against reference vectors
// ============================================================================

`timescale 1ns / 1ps

module csu_peak_tb;

  localparam int MAX_CASES = 4096;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic [3:0]         slot = 4'd0;
  logic [4:0]         bin_count = 5'd16;
  logic               rd_req;
  logic [7:0]         rd_addr;
  logic               rd_grant;
  logic               rd_valid = 1'b0;
  logic signed [31:0] rd_i = 32'sd0;
  logic signed [31:0] rd_q = 32'sd0;
  logic               done;
  logic [4:0]         peak_bin;
  logic signed [15:0] peak_frac;
  logic [15:0]        peak_phase;

  csu_peak dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .slot       (slot),
    .bin_count  (bin_count),
    .rd_req     (rd_req),
    .rd_addr    (rd_addr),
    .rd_grant   (rd_grant),
    .rd_valid   (rd_valid),
    .rd_i       (rd_i),
    .rd_q       (rd_q),
    .done       (done),
    .peak_bin   (peak_bin),
    .peak_frac  (peak_frac),
    .peak_phase (peak_phase)
  );

  always #6.25 clk = !clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0] meta [0:0];
  logic [7:0]  count [0:MAX_CASES-1];
  logic [63:0] bin_words [0:16*MAX_CASES-1];
  logic [39:0] expected [0:MAX_CASES-1];

  // ==========================================================================
  // History model
  // ==========================================================================

  // Grants are random, and each read returns 2 to 6 cycles after its grant,
  // never before an earlier one.
  logic [63:0] history [0:255];
  logic        grant_allowed = 1'b0;
  int          cycle = 0;
  int          last_return = 0;
  int          pending_addr [$];
  int          pending_time [$];
  int          grants = 0;
  logic [7:0]  granted [0:31];
  int          ready;

  assign rd_grant = rd_req && grant_allowed;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    grant_allowed <= ($urandom % 8) < 5;
    if (rd_grant) begin
      ready = cycle + 1 + int'($urandom % 5);
      if (ready <= last_return) begin
        ready = last_return + 1;
      end
      last_return = ready;
      pending_addr.push_back(int'(rd_addr));
      pending_time.push_back(ready);
      granted[grants] <= rd_addr;
      grants <= grants + 1;
    end
    if (pending_time.size() > 0 && pending_time[0] <= cycle) begin
      rd_valid <= 1'b1;
      rd_i     <= history[pending_addr[0]][31:0];
      rd_q     <= history[pending_addr[0]][63:32];
      void'(pending_addr.pop_front());
      void'(pending_time.pop_front());
    end else begin
      rd_valid <= 1'b0;
      rd_i     <= $urandom;
      rd_q     <= $urandom;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int errors = 0;
  int longest = 0;
  int done_count = 0;

  always @(posedge clk) begin
    if (done) begin
      done_count <= done_count + 1;
    end
  end

  initial begin
    string       cases_dir;
    int          cases;
    int          started;
    int          seed;
    logic [3:0]  case_slot;
    int          case_bins;
    int          waited;
    int          first_done;
    logic [36:0] result;

    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases/unit_peak";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({cases_dir, "/meta.hex"}, meta);
    $readmemh({cases_dir, "/count.hex"}, count);
    $readmemh({cases_dir, "/bins.hex"}, bin_words);
    $readmemh({cases_dir, "/peak.hex"}, expected);
    cases = meta[0];
    if (cases < 1 || cases > MAX_CASES) begin
      $display("TEST FAIL csu_peak: bad case count %0d", cases);
      $fatal(1);
    end

    for (int w = 0; w < 256; w++) begin
      history[w] = {$urandom, $urandom};
    end

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int c = 0; c < cases; c++) begin
      case_slot  = 4'($urandom % 16);
      case_bins  = int'(count[c]);
      waited     = 0;
      first_done = done_count;

      for (int b = 0; b < 16; b++) begin
        history[16 * case_slot + b] = b < case_bins ? bin_words[16 * c + b] : {$urandom, $urandom};
      end
      grants = 0;

      @(negedge clk);
      start     = 1'b1;
      slot      = case_slot;
      bin_count = case_bins[4:0];
      @(negedge clk);
      start = 1'b0;
      slot  = 4'($urandom);
      started = cycle;

      while (!done) begin
        @(negedge clk);
        waited++;
        if (waited > 500) begin
          $display("TEST FAIL csu_peak: case %0d timed out", c);
          $fatal(1);
        end
      end
      if (cycle - started > longest) begin
        longest = cycle - started;
      end
      // Every bin of the slot in order, then the peak word again
      if (grants != case_bins + 1 || rd_req) begin
        $display("TEST FAIL csu_peak: case %0d took %0d grants for %0d bins", c, grants, case_bins);
        errors++;
      end else begin
        for (int g = 0; g <= case_bins; g++) begin
          if (granted[g] != {case_slot, g < case_bins ? 4'(g) : 4'(expected[c][35:32])}) begin
            $display("TEST FAIL csu_peak: case %0d read %0d at word %02h", c, g, granted[g]);
            errors++;
          end
        end
      end
      if ({3'd0, peak_bin, peak_frac, peak_phase} !== expected[c]) begin
        $display("TEST FAIL csu_peak: case %0d got k_p %0d d %04h z_p %04h, expected k_p %0d d %04h z_p %04h",
                 c, peak_bin, peak_frac, peak_phase,
                 expected[c][39:32], expected[c][31:16], expected[c][15:0]);
        errors++;
      end

      // Results are held and done is a single pulse
      result = {peak_bin, peak_frac, peak_phase};
      repeat ($urandom % 6 + 1) @(negedge clk);
      if ({peak_bin, peak_frac, peak_phase} !== result || done_count != first_done + 1) begin
        $display("TEST FAIL csu_peak: case %0d results not held or done repeated", c);
        errors++;
      end
    end

    $display("FIGURE peak_cycles %0d", longest);
    if (errors != 0) begin
      $display("TEST FAIL csu_peak: %0d errors in %0d cases", errors, cases);
      $fatal(1);
    end
    $display("TEST PASS csu_peak: %0d cases", cases);
    $finish;
  end

endmodule
