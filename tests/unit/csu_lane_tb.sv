// ============================================================================
// csu_lane_tb.sv         Lane bins against reference stimulus files
// ============================================================================

module csu_lane_tb;

  localparam int MAX_CYCLES = 1 << 16;
  localparam int MAX_BINS   = 256;

  logic               clk = 1'b0;
  logic               rst_n;
  logic [9:0]         bin_offset;
  logic               in_valid;
  logic               in_first;
  logic               in_last;
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic               bin_valid;
  logic signed [31:0] bin_i;
  logic signed [31:0] bin_q;

  // Stimulus word: {valid, first, last, offset[9:0], i[15:0], q[15:0]}
  logic [44:0] stimulus [MAX_CYCLES];
  logic [63:0] expected [MAX_BINS];
  string       stimulus_file;
  string       expected_file;
  int          cycles;
  int          bin_count;
  int          received;
  int          errors;

  always #5 clk = ~clk;

  csu_lane #(.MULT_STAGES(`MULT_STAGES)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .bin_offset (bin_offset),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_i       (in_i),
    .in_q       (in_q),
    .bin_valid  (bin_valid),
    .bin_i      (bin_i),
    .bin_q      (bin_q)
  );

  // Bin check
  always @(posedge clk) begin
    if (rst_n && bin_valid) begin
      if (received >= bin_count) begin
        $display("ERROR unexpected bin %0d", received);
        errors++;
      end else if ({bin_i, bin_q} !== expected[received]) begin
        $display("ERROR bin %0d: got i=%0d q=%0d, expected i=%0d q=%0d", received, bin_i, bin_q,
                 $signed(expected[received][63:32]), $signed(expected[received][31:0]));
        errors++;
      end
      received++;
    end
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("bins=%d", bin_count)) begin
      $display("FAIL csu_lane: missing plusargs");
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    $readmemh(expected_file, expected, 0, bin_count - 1);
    received = 0;
    errors   = 0;

    // Reset with random data on the inputs
    rst_n = 1'b0;
    {in_valid, in_first, in_last, bin_offset, in_i, in_q} = 45'h0;
    repeat (4) begin
      @(negedge clk);
      {bin_offset, in_i, in_q} = {$urandom, $urandom};
    end
    @(negedge clk);
    rst_n = 1'b1;

    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      {in_valid, in_first, in_last, bin_offset, in_i, in_q} = stimulus[c];
    end
    @(negedge clk);
    {in_valid, in_first, in_last} = 3'b000;
    repeat (20) @(negedge clk);

    if (received != bin_count) begin
      $display("ERROR %0d bins received, %0d expected", received, bin_count);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS csu_lane: %0d bins", received);
    end else begin
      $display("FAIL csu_lane: %0d errors", errors);
    end
    $finish;
  end

endmodule
