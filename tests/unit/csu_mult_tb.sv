// ============================================================================
// csu_mult_tb.sv         Multiplier check against the native product
// ============================================================================

module csu_mult_tb;

  localparam int CONFIGS = 8;
  localparam int VECTORS = 1000000;

  localparam int CFG_WA[CONFIGS]     = '{16, 16, 32, 16, 16, 32, 8, 7};
  localparam int CFG_WB[CONFIGS]     = '{16, 18, 32, 16, 18, 32, 8, 9};
  localparam int CFG_STAGES[CONFIGS] = '{ 1,  1,  1,  2,  2,  2, 1, 2};

  logic clk = 1'b0;
  int   cycle = 0;
  int   errors[CONFIGS];
  int   checks[CONFIGS];

  always #5 clk = ~clk;

  for (genvar c = 0; c < CONFIGS; c++) begin : setup
    localparam int WA     = CFG_WA[c];
    localparam int WB     = CFG_WB[c];
    localparam int STAGES = CFG_STAGES[c];
    localparam int P      = WA + WB;

    logic signed [WA-1:0] a = '0;
    logic signed [WB-1:0] b = '0;
    logic signed [P-1:0]  p;
    logic signed [P-1:0]  expected;
    logic signed [P-1:0]  expected_last = '0;
    logic signed [WA-1:0] corner_a[6];
    logic signed [WB-1:0] corner_b[6];

    csu_mult #(.WA(WA), .WB(WB), .STAGES(STAGES)) dut (
      .clk (clk),
      .a   (a),
      .b   (b),
      .p   (p)
    );

    initial begin
      corner_a = '{{1'b1, {(WA-1){1'b0}}}, {1'b0, {(WA-1){1'b1}}}, '1, '0, WA'(1), {1'b1, {(WA-2){1'b0}}, 1'b1}};
      corner_b = '{{1'b1, {(WB-1){1'b0}}}, {1'b0, {(WB-1){1'b1}}}, '1, '0, WB'(1), {1'b1, {(WB-2){1'b0}}, 1'b1}};
      errors[c] = 0;
      checks[c] = 0;
    end

    assign expected = a * b;

    // Stimulus: corners, then every pair of small operands, then random
    always_ff @(posedge clk) begin
      logic [63:0] word;
      logic [5:0]  keep;
      word = {$urandom, $urandom};
      keep = 6'($urandom);
      if (cycle < 36) begin
        a <= corner_a[cycle % 6];
        b <= corner_b[cycle / 6];
      end else if (WA + WB <= 16 && cycle < 36 + (1 << (WA + WB))) begin
        a <= WA'(cycle - 36);
        b <= WB'((cycle - 36) >> WA);
      end else if (keep[5:4] == 2'b00) begin
        a <= WA'(signed'(word[31:0]) >>> keep[3:0]);
        b <= WB'(signed'(word[63:32]) >>> keep[3:0]);
      end else begin
        a <= WA'(word[31:0]);
        b <= WB'(word[63:32]);
      end
      expected_last <= expected;
    end

    // Compare after the pipeline has filled
    always_ff @(posedge clk) begin
      if (cycle >= 2) begin
        checks[c] <= checks[c] + 1;
        if ((STAGES == 1 && p !== expected) || (STAGES == 2 && p !== expected_last)) begin
          errors[c] <= errors[c] + 1;
          if (errors[c] < 5) begin
            $display("MISMATCH config %0d (%0dx%0d, %0d stages): a=%0d b=%0d p=%0d", c, WA, WB, STAGES, a, b, p);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    int total;
    wait (cycle == VECTORS + 2);
    total = 0;
    for (int c = 0; c < CONFIGS; c++) begin
      $display("config %0d (%0dx%0d, %0d stages): %0d vectors, %0d errors",
               c, CFG_WA[c], CFG_WB[c], CFG_STAGES[c], checks[c], errors[c]);
      total += errors[c];
    end
    if (total == 0) begin
      $display("PASS csu_mult");
    end else begin
      $display("FAIL csu_mult: %0d errors", total);
    end
    $finish;
  end

endmodule
