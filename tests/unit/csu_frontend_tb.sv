// ============================================================================
// csu_frontend_tb.sv     Front end against the cycle model's vectors
// ============================================================================

`timescale 1ns/1ps

module csu_frontend_tb;

  localparam int DEPTH = 1 << 18;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         core_in_reset;
  logic [3:0]   dc_shift;
  logic [7:0]   rotate;
  logic [95:0]  adc_data;
  logic         adc_valid;
  logic         chirp_start;
  logic [15:0]  chirp_index;
  logic         smp_toggle;
  logic         smp_valid;
  logic [31:0]  smp_word;
  logic         smp_strobe;
  logic [15:0]  smp_index;
  logic [31:0]  smp_stamp;

  logic [127:0] stimulus [DEPTH];
  logic [127:0] expected [DEPTH];
  int           cycles;
  int           errors;
  int           samples;
  int           strobes;
  string        stimulus_file;
  string        expected_file;

  csu_frontend dut (.*);

  always #25 clk = !clk;

  task automatic mismatch(input int n, input string what, input logic [31:0] got, input logic [31:0] want);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d %s: got %h, expected %h", n, what, got, want);
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("expected=%s", expected_file)) begin
      $display("TEST FAIL missing plusargs");
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    $readmemh(expected_file, expected, 0, cycles - 1);
    errors = 0;
    samples = 0;
    strobes = 0;

    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      {rst_n, core_in_reset, dc_shift, rotate, adc_valid, chirp_start, chirp_index, adc_data} = stimulus[n];
      @(posedge clk);
      #1;
      if (expected[n][84]) begin
        if (smp_toggle !== expected[n][82])
          mismatch(n, "smp_toggle", 32'(smp_toggle), 32'(expected[n][82]));
        if (smp_valid !== expected[n][81])
          mismatch(n, "smp_valid", 32'(smp_valid), 32'(expected[n][81]));
        if (smp_strobe !== expected[n][80])
          mismatch(n, "smp_strobe", 32'(smp_strobe), 32'(expected[n][80]));
        if (smp_word !== expected[n][31:0])
          mismatch(n, "smp_word", smp_word, expected[n][31:0]);
        if (expected[n][83] && smp_index !== expected[n][47:32])
          mismatch(n, "smp_index", 32'(smp_index), 32'(expected[n][47:32]));
        if (expected[n][83] && smp_stamp !== expected[n][79:48])
          mismatch(n, "smp_stamp", smp_stamp, expected[n][79:48]);
        samples += int'(smp_valid === 1'b1);
        strobes += int'(smp_strobe === 1'b1);
      end
    end

    $display("%0d cycles, %0d samples, %0d strobes, %0d errors", cycles, samples, strobes, errors);
    if (errors == 0 && samples > 0 && strobes > 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

endmodule
