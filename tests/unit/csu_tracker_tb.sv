// ============================================================================
// csu_tracker_tb.sv      Unit testbench of csu_tracker against reference vectors
// ============================================================================

`timescale 1ns / 1ps

module csu_tracker_tb;


  localparam int MAX_OPS = 8192;

  localparam int OP_CONFIG  = 0;
  localparam int OP_WRITE   = 1;
  localparam int OP_CLEAR   = 2;
  localparam int OP_PREPARE = 3;
  localparam int OP_UPDATE  = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [2:0]  lanes = 3'd4;
  logic [31:0] chirp_rate = 32'd0;
  logic [31:0] gain_tf = 32'd0;
  logic [31:0] gain_tp = 32'd0;
  logic [31:0] gain_sf = 32'd0;
  logic [31:0] gain_sp = 32'd0;
  logic [31:0] gain_nf = 32'd0;
  logic [31:0] gain_np = 32'd0;
  logic [2:0]  state_we = 3'd0;
  logic [31:0] state_wdata = 32'd0;
  logic        clear_prev = 1'b0;
  logic        prep_start = 1'b0;
  logic [95:0] applied = 96'd0;
  logic        prep_done;
  logic [35:0] nco_phase0;
  logic [35:0] nco_freq0;
  logic [35:0] nco_slope;
  logic        upd_start = 1'b0;
  logic [4:0]  peak_bin = 5'd0;
  logic [15:0] peak_frac = 16'd0;
  logic [15:0] peak_phase = 16'd0;
  logic [31:0] stamp = 32'd0;
  logic        upd_done;
  logic [31:0] tau;
  logic [31:0] sigma;
  logic [31:0] nu;
  logic        have_prev;
  logic [31:0] interval;

  csu_tracker dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .lanes       (lanes),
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

  always #6.25 clk = !clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0]  meta [0:0];
  logic [439:0] ops [0:MAX_OPS-1];
  logic [255:0] expected [0:MAX_OPS-1];

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int errors = 0;
  int prep_longest = 0;
  int upd_longest = 0;
  int prepares = 0;
  int updates = 0;

  task automatic wait_done(input int op_index, input bit update, output int cycles);
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
      if ((update ? prep_done : upd_done) !== 1'b0) begin
        $display("TEST FAIL csu_tracker: op %0d wrong done pulse", op_index);
        errors++;
      end
      if (cycles > 200) begin
        $display("TEST FAIL csu_tracker: op %0d timed out", op_index);
        $fatal(1);
      end
    end while ((update ? upd_done : prep_done) !== 1'b1);
  endtask

  initial begin
    string        cases_dir;
    int           count;
    int           limit;
    logic [439:0] op_word;
    int           op;
    logic [255:0] want;
    int           cycles;

    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases/unit_tracker";
    end
    $readmemh({cases_dir, "/meta.hex"}, meta);
    $readmemh({cases_dir, "/ops.hex"}, ops);
    $readmemh({cases_dir, "/expect.hex"}, expected);
    count = meta[0];
    if (count < 1 || count > MAX_OPS) begin
      $display("TEST FAIL csu_tracker: bad operation count %0d", count);
      $fatal(1);
    end
    if ($value$plusargs("limit=%d", limit) && limit < count) begin
      count = limit;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int n = 0; n < count; n++) begin
      op_word = ops[n];
      op      = int'(op_word[439:436]);
      want    = expected[n];

      lanes       = op_word[430:428];
      peak_bin    = op_word[420:416];
      peak_frac   = op_word[415:400];
      peak_phase  = op_word[399:384];
      stamp       = op_word[383:352];
      state_wdata = op_word[351:320];
      chirp_rate  = op_word[319:288];
      gain_tf     = op_word[287:256];
      gain_tp     = op_word[255:224];
      gain_sf     = op_word[223:192];
      gain_sp     = op_word[191:160];
      gain_nf     = op_word[159:128];
      gain_np     = op_word[127:96];
      applied     = op_word[95:0];

      case (op)
        OP_CONFIG: begin
          @(negedge clk);
        end
        OP_WRITE: begin
          state_we = op_word[434:432];
          @(negedge clk);
          state_we = 3'd0;
        end
        OP_CLEAR: begin
          clear_prev = 1'b1;
          @(negedge clk);
          clear_prev = 1'b0;
        end
        OP_PREPARE: begin
          prep_start = 1'b1;
          @(negedge clk);
          prep_start = 1'b0;
          wait_done(n, 1'b0, cycles);
          prepares++;
          if (cycles + 1 > prep_longest) begin
            prep_longest = cycles + 1;
          end
          if ({nco_phase0, nco_freq0, nco_slope} !== want[239:132]) begin
            $display("TEST FAIL csu_tracker: op %0d NCO phase0 %09h freq0 %09h slope %09h, expected %09h %09h %09h",
                     n, nco_phase0, nco_freq0, nco_slope, want[239:204], want[203:168], want[167:132]);
            errors++;
          end
        end
        OP_UPDATE: begin
          upd_start = 1'b1;
          @(negedge clk);
          upd_start = 1'b0;
          // Measurement inputs may change once the update has started
          peak_bin   = 5'($urandom);
          peak_frac  = 16'($urandom);
          peak_phase = 16'($urandom);
          stamp      = $urandom;
          wait_done(n, 1'b1, cycles);
          updates++;
          if (cycles + 1 > upd_longest) begin
            upd_longest = cycles + 1;
          end
        end
        default: begin
          $display("TEST FAIL csu_tracker: op %0d unknown code %0d", n, op);
          $fatal(1);
        end
      endcase

      if ({have_prev, interval, nu, sigma, tau} !== {want[128], want[127:0]}) begin
        $display("TEST FAIL csu_tracker: op %0d (code %0d) have_prev %0d interval %08h nu %08h sigma %08h tau %08h",
                 n, op, have_prev, interval, nu, sigma, tau);
        $display("                  expected have_prev %0d interval %08h nu %08h sigma %08h tau %08h",
                 want[128], want[127:96], want[95:64], want[63:32], want[31:0]);
        errors++;
      end
      repeat ($urandom % 3) @(negedge clk);
    end

    $display("FIGURE tracker_prepare_cycles %0d", prep_longest);
    $display("FIGURE tracker_update_cycles %0d", upd_longest);
    if (prep_longest >= 20 || upd_longest >= 100) begin
      $display("TEST FAIL csu_tracker: sequence too long");
      errors++;
    end
    if (errors != 0) begin
      $display("TEST FAIL csu_tracker: %0d errors in %0d operations", errors, count);
      $fatal(1);
    end
    $display("TEST PASS csu_tracker: %0d operations, %0d prepares, %0d updates", count, prepares, updates);
    $finish;
  end

endmodule
