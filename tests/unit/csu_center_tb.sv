// ============================================================================
// csu_center_tb.sv       Center stage against reference mixed samples
// ============================================================================

module csu_center_tb;

  localparam int MAX_PASSES = 16;

  logic               clk = 1'b0;
  logic               rst_n;
  logic               pass_start;
  logic               pass_bank;
  logic [35:0]        nco_phase0;
  logic [35:0]        nco_freq0;
  logic [35:0]        nco_slope;
  logic               pass_reading;
  logic               buf_en;
  logic               buf_bank;
  logic [9:0]         buf_addr;
  logic [127:0]       buf_rdata;
  logic               tbl_nco_en;
  logic [7:0]         tbl_nco_addr;
  logic [31:0]        tbl_nco_rdata;
  logic               tbl_win_en;
  logic [7:0]         tbl_win_addr;
  logic [31:0]        tbl_win_rdata;
  logic               out_valid;
  logic               out_first;
  logic               out_last;
  logic signed [15:0] out_i;
  logic signed [15:0] out_q;

  // Pass word: {gap[15:0], bank[3:0], phase0, freq0, slope}
  logic [127:0] passes [MAX_PASSES];
  logic [31:0]  expected [MAX_PASSES * 1024];
  int           pass_count;
  int           received;
  int           errors;

  always #5 clk = ~clk;

  csu_center #(.MULT_STAGES(`MULT_STAGES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pass_start    (pass_start),
    .pass_bank     (pass_bank),
    .nco_phase0    (nco_phase0),
    .nco_freq0     (nco_freq0),
    .nco_slope     (nco_slope),
    .pass_reading  (pass_reading),
    .buf_en        (buf_en),
    .buf_bank      (buf_bank),
    .buf_addr      (buf_addr),
    .buf_rdata     (buf_rdata),
    .tbl_nco_en    (tbl_nco_en),
    .tbl_nco_addr  (tbl_nco_addr),
    .tbl_nco_rdata (tbl_nco_rdata),
    .tbl_win_en    (tbl_win_en),
    .tbl_win_addr  (tbl_win_addr),
    .tbl_win_rdata (tbl_win_rdata),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_i         (out_i),
    .out_q         (out_q)
  );

  // Sample buffer: only the macro of the addressed bank and half is read
  for (genvar m = 0; m < 4; m++) begin : buffer
    csu_center_sram_model #(.WORDS(512), .AW(9), .CONTENT($sformatf("sb%0d", m))) sb (
      .clk   (clk),
      .en    (buf_en && {buf_bank, buf_addr[9]} == 2'(m)),
      .addr  (buf_addr[8:0]),
      .rdata (buf_rdata[32*m +: 32])
    );
  end

  // Table: port 1 for the NCO, port 0 for the window
  csu_center_sram_model #(.WORDS(512), .AW(9), .CONTENT("table")) table_nco (
    .clk   (clk),
    .en    (tbl_nco_en),
    .addr  ({1'b0, tbl_nco_addr}),
    .rdata (tbl_nco_rdata)
  );

  csu_center_sram_model #(.WORDS(512), .AW(9), .CONTENT("table")) table_window (
    .clk   (clk),
    .en    (tbl_win_en),
    .addr  ({1'b1, tbl_win_addr}),
    .rdata (tbl_win_rdata)
  );

  // Output check
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (received >= pass_count * 1024) begin
        $display("ERROR unexpected sample %0d", received);
        errors++;
      end else begin
        if ({out_i, out_q} !== expected[received]) begin
          if (errors < 10) begin
            $display("ERROR pass %0d sample %0d: got i=%0d q=%0d, expected i=%0d q=%0d",
                     received / 1024, received % 1024, out_i, out_q,
                     $signed(expected[received][31:16]), $signed(expected[received][15:0]));
          end
          errors++;
        end
        if (out_first !== (received % 1024 == 0) || out_last !== (received % 1024 == 1023)) begin
          $display("ERROR pass %0d sample %0d: first=%b last=%b", received / 1024, received % 1024,
                   out_first, out_last);
          errors++;
        end
      end
      received++;
    end
  end

  initial begin
    string file;
    if (!$value$plusargs("passes=%s", file)) begin
      $display("FAIL csu_center: missing +passes");
      $finish;
    end
    $readmemh(file, passes);
    if (!$value$plusargs("expected=%s", file) || !$value$plusargs("count=%d", pass_count)) begin
      $display("FAIL csu_center: missing +expected or +count");
      $finish;
    end
    $readmemh(file, expected, 0, pass_count * 1024 - 1);
    received = 0;
    errors   = 0;

    rst_n      = 1'b0;
    pass_start = 1'b0;
    {pass_bank, nco_phase0, nco_freq0, nco_slope} = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int p = 0; p < pass_count; p++) begin
      @(negedge clk);
      while (pass_reading) @(negedge clk);
      repeat (int'(passes[p][127:112])) @(negedge clk);
      pass_start = 1'b1;
      {pass_bank, nco_phase0, nco_freq0, nco_slope} = {passes[p][108], passes[p][107:0]};
      @(negedge clk);
      pass_start = 1'b0;
      pass_bank  = ~pass_bank;
    end
    @(negedge clk);
    while (pass_reading) @(negedge clk);
    repeat (30) @(negedge clk);

    if (received != pass_count * 1024) begin
      $display("ERROR %0d samples received, %0d expected", received, pass_count * 1024);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS csu_center: %0d samples", received);
    end else begin
      $display("FAIL csu_center: %0d errors", errors);
    end
    $finish;
  end

endmodule
