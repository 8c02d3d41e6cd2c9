// ============================================================================
// csu_sequencer_tb.sv    Unit test of the chirp sequence and counters
// ============================================================================

`timescale 1ns/1ps

module csu_sequencer_tb #(
  parameter int LANES = 4
);

  localparam int PREP_CYCLES   = 37;
  localparam int LANE_LATENCY  = 12;
  localparam int PEAK_CYCLES   = 60;
  localparam int UPDATE_CYCLES = 150;

  logic                clk = 1'b0;
  logic                rst_n;
  logic                enable;
  logic [1:0]          bank_full;
  logic                next_bank;
  logic [15:0]         next_index;
  logic [31:0]         next_stamp;
  logic [95:0]         next_applied;
  logic                bank_take;
  logic                bank_release;
  logic                prep_start;
  logic [95:0]         applied;
  logic                prep_done;
  logic                pass_start;
  logic                pass_bank;
  logic                pass_reading;
  logic [LANES*10-1:0] bin_offset;
  logic                bin_valid;
  logic [3:0]          slot;
  logic [1:0]          dump_pass;
  logic                dump_done;
  logic                peak_start;
  logic                peak_done;
  logic                upd_start;
  logic [31:0]         stamp;
  logic                upd_done;
  logic [31:0]         tau;
  logic [31:0]         sigma;
  logic [31:0]         nu;
  logic [31:0]         tau_target;
  logic [95:0]         corr_data;
  logic                corr_valid;
  logic                corr_sent;
  logic                busy;
  logic [31:0]         chirp_count;
  logic [15:0]         last_index;
  logic [3:0]          last_slot;
  logic [31:0]         cycles;
  logic [31:0]         cycles_max;
  logic                tracker_write;
  logic                core_req;
  logic                regs_active;
  logic                gate_lanes;
  logic                gate_center;
  logic                gate_tracker;
  logic                gate_peak;
  logic                gate_regs;

  int errors = 0;
  int cycle = 0;

  csu_sequencer #(.LANES(LANES)) dut (.*);

  always #6.25 clk = !clk;

  task automatic expect_equal(string what, logic [95:0] seen, logic [95:0] wanted);
    if (seen !== wanted) begin
      $display("FAIL %s: %h, expected %h", what, seen, wanted);
      errors++;
    end
  endtask

  task automatic fail(string what);
    $display("FAIL %s at cycle %0d", what, cycle);
    errors++;
  endtask

  // ==========================================================================
  // Neighbour models
  // ==========================================================================

  int prep_timer;
  int read_timer;
  int pass_in;
  int first_timer;
  int bin_timer [$];
  int dump_timer [$];
  int peak_timer;
  int update_timer;
  int passes_seen;
  int bins_seen;
  int dumps_seen;
  int releases;
  int prep_cycle;
  int last_bin_cycle;
  int take_cycle;
  int corr_cycle;
  logic [1:0] pass_of_start;

  always @(posedge clk) begin
    cycle++;
    prep_done <= 1'b0;
    bin_valid <= 1'b0;
    dump_done <= 1'b0;
    peak_done <= 1'b0;
    upd_done  <= 1'b0;

    // Tracker
    if (prep_start) begin
      prep_timer = PREP_CYCLES;
      prep_cycle = cycle;
    end else if (prep_timer > 0) begin
      prep_timer--;
      if (prep_timer == 0)
        prep_done <= 1'b1;
    end
    if (upd_start)
      update_timer = UPDATE_CYCLES;
    else if (update_timer > 0) begin
      update_timer--;
      if (update_timer == 0)
        upd_done <= 1'b1;
    end

    // Center: reads for 1,024 cycles, first sample to the lanes 5 cycles on
    if (pass_start) begin
      if (pass_reading)
        fail("pass_start while reading");
      if (!gate_center)
        fail("pass_start with the center gate closed");
      if (pass_bank !== take_bank)
        fail("pass bank");
      pass_reading <= 1'b1;
      read_timer = 1024;
      first_timer = 5;
      passes_seen++;
    end else if (read_timer > 0) begin
      read_timer--;
      if (read_timer == 0) begin
        pass_reading <= 1'b0;
        bin_timer.push_back(LANE_LATENCY);
      end
    end
    if (first_timer > 0) begin
      first_timer--;
      if (first_timer == 0) begin
        for (int l = 0; l < LANES; l++)
          if (bin_offset[l*10 +: 10] !== 10'(LANES * (passes_seen - 1) + l - 2 * LANES))
            fail($sformatf("bin offset of lane %0d in pass %0d", l, passes_seen - 1));
      end
    end

    // Lanes and history
    foreach (bin_timer[k]) begin
      bin_timer[k]--;
      if (bin_timer[k] == 0) begin
        bin_valid <= 1'b1;
        dump_timer.push_back(LANES + 1);
      end
    end
    while (bin_timer.size() > 0 && bin_timer[0] == 0)
      void'(bin_timer.pop_front());
    foreach (dump_timer[k]) begin
      dump_timer[k]--;
      if (dump_timer[k] == 0)
        dump_done <= 1'b1;
    end
    while (dump_timer.size() > 0 && dump_timer[0] == 0)
      void'(dump_timer.pop_front());

    // Peak
    if (peak_start) begin
      if (dumps_seen != 4)
        fail("peak started before the last dump");
      peak_timer = PEAK_CYCLES;
    end else if (peak_timer > 0) begin
      peak_timer--;
      if (peak_timer == 0)
        peak_done <= 1'b1;
    end

    if (bin_valid) begin
      if (!gate_lanes)
        fail("bin_valid with the lane gate closed");
      if (dump_pass !== 2'(bins_seen))
        fail("dump pass");
      bins_seen++;
      last_bin_cycle = cycle;
    end
    if (dump_done)
      dumps_seen++;
    if (corr_valid)
      corr_cycle = cycle;
    if (bank_release) begin
      releases++;
      if (passes_seen != 4 || pass_reading)
        fail("release before the last read");
    end

    // Gates around the unit pulses
    if ((prep_start | prep_done | upd_start | upd_done) & !gate_tracker)
      fail("tracker gate closed");
    if ((peak_start | peak_done) & !gate_peak)
      fail("peak gate closed");
    if (pass_reading & !gate_center)
      fail("center gate closed while reading");
  end

  // Writer model
  logic take_bank;
  always @(posedge clk) begin
    if (bank_take) begin
      take_bank  <= next_bank;
      take_cycle  = cycle;
      bank_full[next_bank] <= 1'b0;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic run_chirp(int id, logic bank);
    int expected_chirp;
    int expected_tracker;

    passes_seen = 0;
    bins_seen   = 0;
    dumps_seen  = 0;
    releases    = 0;
    @(negedge clk);
    next_bank    = bank;
    next_index   = 16'(16'h300 + id);
    next_stamp   = 32'(5000 * id);
    next_applied = {32'(id), 32'(id + 1), 32'(id + 2)};
    bank_full[bank] = 1'b1;
    tau   = 32'(7 * id);
    sigma = 32'(11 * id);
    nu    = 32'(13 * id);

    do @(posedge clk); while (!prep_start);
    expect_equal("applied", applied, {32'(id), 32'(id + 1), 32'(id + 2)});
    expect_equal("take before prep", 96'(cycle - take_cycle), 1);
    next_applied = 96'd0;
    expect_equal("busy", 96'(busy), 1);

    do @(posedge clk); while (!upd_start);
    expect_equal("stamp", 96'(stamp), 5000 * id);
    do @(posedge clk); while (!corr_valid);
    expect_equal("corr_data", corr_data, {32'(13 * id), 32'(11 * id), 32'(7 * id - 1000)});
    expect_equal("passes", 96'(passes_seen), 4);
    expect_equal("bins", 96'(bins_seen), 4);
    expect_equal("releases", 96'(releases), 1);
    @(negedge clk);
    expect_equal("corr_valid length", 96'(corr_valid), 0);
    expect_equal("corr_valid seen", 96'(corr_cycle), 96'(cycle));
    expect_equal("busy after chirp", 96'(busy), 0);
    expect_equal("last index", 96'(last_index), 16'h300 + id);

    expected_chirp   = corr_cycle - prep_cycle;
    expected_tracker = corr_cycle - last_bin_cycle;
    expect_equal("chirp cycles", 96'(cycles[15:0]), expected_chirp);
    expect_equal("tracker cycles", 96'(cycles[31:16]), expected_tracker);
  endtask

  initial begin
    rst_n         = 1'b0;
    enable        = 1'b0;
    bank_full     = 2'b00;
    next_bank     = 1'b0;
    next_index    = 16'd0;
    next_stamp    = 32'd0;
    next_applied  = 96'd0;
    pass_reading  = 1'b0;
    tau           = 32'd0;
    sigma         = 32'd0;
    nu            = 32'd0;
    tracker_write = 1'b0;
    tau_target    = 32'd1000;
    core_req      = 1'b0;
    regs_active   = 1'b0;
    prep_timer    = 0;
    read_timer    = 0;
    first_timer   = 0;
    peak_timer    = 0;
    update_timer  = 0;
    repeat (3) @(posedge clk);
    #1;
    if (!(gate_lanes & gate_center & gate_tracker & gate_peak & gate_regs))
      fail("gates closed in reset");
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (gate_lanes | gate_center | gate_tracker | gate_peak | gate_regs)
      fail("gates open while idle");
    expect_equal("corr_sent after reset", 96'(corr_sent), 0);

    // Nothing is taken while disabled
    bank_full = 2'b01;
    repeat (20) @(posedge clk);
    expect_equal("take while disabled", 96'(busy), 0);
    bank_full = 2'b00;

    enable = 1'b1;
    for (int c = 0; c < 18; c++) begin
      run_chirp(c, 1'(c));
      expect_equal("chirp count", 96'(chirp_count), c + 1);
      expect_equal("last slot", 96'(last_slot), c % 16);
      expect_equal("slot", 96'(slot), (c + 1) % 16);
    end
    expect_equal("corr_sent", 96'(corr_sent), 1);
    expect_equal("cycles max", 96'(cycles_max), 96'(cycles));

    // Clearing enable lets the chirp finish but takes no further bank
    fork
      run_chirp(30, 1'b0);
      begin
        do @(posedge clk); while (!bank_release);
        enable = 1'b0;
      end
    join
    @(negedge clk);
    bank_full = 2'b10;
    repeat (20) @(posedge clk);
    expect_equal("take after disable", 96'(busy), 0);

    // Register and tracker gates follow their requests
    @(negedge clk);
    core_req = 1'b1;
    #1;
    if (!gate_regs)
      fail("register gate with core_req");
    core_req      = 1'b0;
    regs_active   = 1'b1;
    tracker_write = 1'b1;
    #1;
    if (!gate_regs || !gate_tracker)
      fail("register or tracker gate");

    if (errors == 0)
      $display("TEST PASS csu_sequencer LANES=%0d", LANES);
    else
      $display("TEST FAIL csu_sequencer LANES=%0d (%0d errors)", LANES, errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("TEST FAIL csu_sequencer (time-out)");
    $finish;
  end

endmodule
