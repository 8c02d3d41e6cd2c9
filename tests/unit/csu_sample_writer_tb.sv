// ============================================================================
// csu_sample_writer_tb.sv  Unit test of bank control and buffer writes
// ============================================================================

`timescale 1ns/1ps

module csu_sample_writer_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        smp_toggle;
  logic        smp_valid;
  logic [31:0] smp_word;
  logic        smp_strobe;
  logic [15:0] smp_index;
  logic [31:0] smp_stamp;
  logic        smp_reset;
  logic        enable;
  logic        loop;
  logic        corr_sent;
  logic [95:0] corr_word;
  logic [3:0]  wr_en;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic        bank_take;
  logic        bank_release;
  logic [1:0]  bank_full;
  logic        next_bank;
  logic [15:0] next_index;
  logic [31:0] next_stamp;
  logic [95:0] next_applied;
  logic [15:0] drop_count;
  logic [15:0] abort_count;

  int          errors = 0;
  int          writes = 0;
  logic [31:0] shadow [4][512];

  csu_sample_writer dut (.*);

  always #6.25 clk = !clk;

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic expect_equal(string what, logic [95:0] seen, logic [95:0] wanted);
    if (seen !== wanted) begin
      $display("FAIL %s: %h, expected %h", what, seen, wanted);
      errors++;
    end
  endtask

  // Buffer write monitor
  always @(posedge clk) begin
    if (rst_n) begin
      if ($countones(wr_en) > 1) begin
        $display("FAIL several macros written at once: %b", wr_en);
        errors++;
      end
      for (int m = 0; m < 4; m++) begin
        if (wr_en[m]) begin
          shadow[m][wr_addr] = wr_data;
          writes++;
        end
      end
    end
  end

  // ==========================================================================
  // Front end model
  // ==========================================================================

  // One clk_smp cycle is four clk_core cycles with aligned rising edges.
  task automatic sample(logic valid, logic [31:0] word, logic strobe = 1'b0,
                        logic [15:0] index = 16'd0, logic [31:0] stamp = 32'd0);
    smp_toggle <= !smp_toggle;
    smp_valid  <= valid;
    smp_word   <= word;
    smp_strobe <= strobe;
    smp_index  <= index;
    smp_stamp  <= stamp;
    repeat (4) @(posedge clk);
  endtask

  function automatic logic [31:0] word_of(int chirp, int n);
    return {chirp[7:0], 8'h5A, n[15:0]};
  endfunction

  // A chirp of the given length, with the strobe on its first sample
  task automatic chirp(int id, int length, logic first_valid = 1'b1);
    sample(first_valid, word_of(id, 0), 1'b1, 16'(16'h100 + id), 32'(1000 * id));
    for (int n = first_valid ? 1 : 0; n < length; n++)
      sample(1'b1, word_of(id, n));
    sample(1'b0, 32'd0);
    repeat (4) @(posedge clk);
  endtask

  task automatic check_bank(string what, int bank, int id);
    int bad = 0;
    for (int n = 0; n < 1024; n++)
      if (shadow[2 * bank + n / 512][n % 512] !== word_of(id, n))
        bad++;
    if (bad != 0) begin
      $display("FAIL %s: %0d words of bank %0d differ from chirp %0d", what, bad, bank, id);
      errors++;
    end
  endtask

  task automatic take;
    @(negedge clk);
    bank_take = 1'b1;
    @(negedge clk);
    bank_take = 1'b0;
  endtask

  task automatic release_bank;
    @(negedge clk);
    bank_release = 1'b1;
    @(negedge clk);
    bank_release = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    rst_n        = 1'b0;
    smp_toggle   = 1'b0;
    smp_valid    = 1'b0;
    smp_word     = 32'd0;
    smp_strobe   = 1'b0;
    smp_index    = 16'd0;
    smp_stamp    = 32'd0;
    smp_reset    = 1'b0;
    enable       = 1'b0;
    loop         = 1'b1;
    corr_sent    = 1'b1;
    corr_word    = 96'h111111111111111111111111;
    bank_take    = 1'b0;
    bank_release = 1'b0;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // Strobes while stopped are ignored
    chirp(9, 20);
    expect_equal("writes while stopped", 96'(writes), 0);
    expect_equal("full while stopped", 96'(bank_full), 0);

    // First chirp fills bank 0
    enable = 1'b1;
    chirp(1, 1024);
    expect_equal("full after chirp 1", 96'(bank_full), 2'b01);
    expect_equal("next bank", 96'(next_bank), 0);
    expect_equal("index 1", 96'(next_index), 16'h101);
    expect_equal("stamp 1", 96'(next_stamp), 1000);
    expect_equal("applied 1", next_applied, 96'h111111111111111111111111);
    check_bank("chirp 1", 0, 1);
    expect_equal("writes of chirp 1", 96'(writes), 1024);

    // Second chirp fills bank 1; a word sent during it is not applied
    fork
      chirp(2, 1024);
      begin
        repeat (100) @(posedge clk);
        corr_word = 96'h222222222222222222222222;
      end
    join
    expect_equal("full after chirp 2", 96'(bank_full), 2'b11);
    expect_equal("oldest bank", 96'(next_bank), 0);
    check_bank("chirp 2", 1, 2);

    // No bank free: dropped
    chirp(3, 30);
    expect_equal("drop count", 96'(drop_count), 1);
    expect_equal("abort count after drop", 96'(abort_count), 0);

    // Bank 0 is read, bank 1 is next
    take();
    expect_equal("full after take", 96'(bank_full), 2'b10);
    expect_equal("next after take", 96'(next_bank), 1);
    expect_equal("index 2", 96'(next_index), 16'h102);
    expect_equal("applied 2", next_applied, 96'h111111111111111111111111);
    chirp(4, 30);
    expect_equal("drop while reading", 96'(drop_count), 2);
    release_bank();
    expect_equal("full after release", 96'(bank_full), 2'b10);

    // Open chirp aborted by the next strobe, which fills the same bank
    loop = 1'b0;
    chirp(5, 300);
    expect_equal("abort count before", 96'(abort_count), 0);
    chirp(6, 1024);
    expect_equal("abort by strobe", 96'(abort_count), 1);
    expect_equal("full after abort", 96'(bank_full), 2'b11);
    expect_equal("oldest after abort", 96'(next_bank), 1);
    check_bank("chirp 6", 0, 6);
    take();
    expect_equal("next after second take", 96'(next_bank), 0);
    expect_equal("index 6", 96'(next_index), 16'h106);
    expect_equal("applied without loop", next_applied, 96'd0);
    release_bank();

    // Front end reset aborts the open chirp and frees its bank
    take();
    release_bank();
    expect_equal("all free", 96'(bank_full), 2'b00);
    fork
      chirp(7, 600);
      begin
        repeat (1000) @(posedge clk);
        smp_reset = 1'b1;
        repeat (40) @(posedge clk);
        smp_reset = 1'b0;
      end
    join
    expect_equal("abort by front end reset", 96'(abort_count), 2);
    expect_equal("free after front end reset", 96'(bank_full), 2'b00);

    // Chirp 6 was last in bank 0, chirp 7 in bank 1, so bank 0 is next
    loop = 1'b1;
    chirp(8, 1024, 1'b0);
    expect_equal("bank after both free", 96'(bank_full), 2'b01);
    expect_equal("applied with loop", next_applied, 96'h222222222222222222222222);
    check_bank("chirp 8, first sample after the strobe", 0, 8);

    // Clearing enable abandons filling without a count, and keeps the bank
    // being read
    take();
    fork
      chirp(10, 500);
      begin
        repeat (600) @(posedge clk);
        enable = 1'b0;
      end
    join
    expect_equal("full after disable", 96'(bank_full), 2'b00);
    expect_equal("drops after disable", 96'(drop_count), 2);
    expect_equal("aborts after disable", 96'(abort_count), 2);
    enable = 1'b1;
    chirp(12, 1024);
    expect_equal("reading bank kept", 96'(bank_full), 2'b10);
    release_bank();
    chirp(13, 1024);
    expect_equal("bank after release", 96'(bank_full), 2'b11);
    check_bank("chirp 13", 0, 13);

    // Clearing enable frees full banks
    enable = 1'b0;
    repeat (2) @(posedge clk);
    expect_equal("full banks freed", 96'(bank_full), 2'b00);
    expect_equal("drops after freeing", 96'(drop_count), 2);

    if (errors == 0)
      $display("TEST PASS csu_sample_writer");
    else
      $display("TEST FAIL csu_sample_writer (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("TEST FAIL csu_sample_writer (time-out)");
    $finish;
  end

endmodule
