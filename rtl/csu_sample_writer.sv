// ============================================================================
// csu_sample_writer.sv   Sample transfer, bank control and buffer writes
// ============================================================================

module csu_sample_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_toggle,
  input  logic        smp_valid,
  input  logic [31:0] smp_word,
  input  logic        smp_strobe,
  input  logic [15:0] smp_index,
  input  logic [31:0] smp_stamp,
  input  logic        smp_reset,

  input  logic        enable,
  input  logic        loop,
  input  logic        corr_sent,
  input  logic [95:0] corr_word,

  output logic [3:0]  wr_en,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,

  input  logic        bank_take,
  input  logic        bank_release,
  output logic [1:0]  bank_full,
  output logic        next_bank,
  output logic [15:0] next_index,
  output logic [31:0] next_stamp,
  output logic [95:0] next_applied,

  output logic [15:0] drop_count,
  output logic [15:0] abort_count
);

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    FILLING = 2'd1,
    FULL    = 2'd2,
    READING = 2'd3
  } bank_state_t;

  bank_state_t state [2];

  logic        toggle_seen;
  logic        take;
  logic        fresh;
  logic        captured_valid;
  logic        captured_strobe;
  logic [31:0] captured_word;
  logic [15:0] captured_index;
  logic [31:0] captured_stamp;

  logic [9:0]  count;
  logic        last_filled;
  logic        older;

  logic [15:0] bank_index   [2];
  logic [31:0] bank_stamp   [2];
  logic [95:0] bank_applied [2];

  logic        strobe;
  logic [1:0]  filling;
  logic [1:0]  free;
  logic        target;
  logic        start;
  logic        abort;
  logic        drop;
  logic        write;
  logic [9:0]  sample;
  logic        complete;

  // Transfer from clk_smp
  // The front end holds each value for four clk_core cycles. Capturing one
  // cycle after the toggle changes keeps every capture away from the edge at
  // which the value was launched.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      take        <= 1'b0;
      fresh       <= 1'b0;
      captured_valid   <= 1'b0;
      captured_strobe  <= 1'b0;
    end else begin
      toggle_seen <= smp_toggle;
      take        <= smp_toggle ^ toggle_seen;
      fresh       <= take;
      if (take) begin
        captured_valid  <= smp_valid;
        captured_strobe <= smp_strobe;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      captured_word  <= smp_word;
      captured_index <= smp_index;
      captured_stamp <= smp_stamp;
    end
  end

  // Strobe outcome
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      filling[b] = state[b] == FILLING;
      free[b]    = state[b] == FREE;
    end

    strobe = fresh & captured_strobe & enable & !smp_reset;

    if (|filling)
      target = filling[1];
    else if (&free)
      target = !last_filled;
    else
      target = free[1];

    start = strobe & (|filling | |free);
    drop  = strobe & !(|filling) & !(|free);
    abort = |filling & enable & (strobe | smp_reset);
  end

  // Sample write
  always_comb begin
    sample   = start ? 10'd0 : count;
    write    = fresh & captured_valid & enable & !smp_reset & (start | |filling);
    complete = write & (sample == 10'd1023);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 4'b0000;
    end else begin
      wr_en <= 4'b0000;
      if (write)
        wr_en[{target, sample[9]}] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      wr_addr <= sample[8:0];
      wr_data <= captured_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 10'd0;
    end else if (write) begin
      count <= sample + 10'd1;
    end else if (start) begin
      count <= 10'd0;
    end
  end

  // Bank states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state[0]    <= FREE;
      state[1]    <= FREE;
      last_filled <= 1'b1;
      older       <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (!enable) begin
          if (state[b] != READING)
            state[b] <= FREE;
        end else if (filling[b] & smp_reset) begin
          state[b] <= FREE;
        end else if (complete & (target == 1'(b))) begin
          state[b] <= FULL;
        end else if (start & (target == 1'(b))) begin
          state[b] <= FILLING;
        end

        if (bank_take & (next_bank == 1'(b)) & (state[b] == FULL))
          state[b] <= READING;
        if (bank_release & (state[b] == READING))
          state[b] <= FREE;
      end

      if (start)
        last_filled <= target;

      if (complete)
        older <= (state[!target] == FULL) ? !target : target;
    end
  end

  // Chirp record
  // The applied correction is the last word sent, taken when the bank starts
  // filling, so that a word sent during the chirp waits for the next one.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (start & (target == 1'(b))) begin
        bank_index[b]   <= captured_index;
        bank_stamp[b]   <= captured_stamp;
        bank_applied[b] <= (loop & corr_sent) ? corr_word : 96'd0;
      end
    end
  end

  // Oldest full bank
  always_comb begin
    for (int b = 0; b < 2; b++)
      bank_full[b] = state[b] == FULL;

    next_bank    = (&bank_full) ? older : bank_full[1];
    next_index   = bank_index[next_bank];
    next_stamp   = bank_stamp[next_bank];
    next_applied = bank_applied[next_bank];
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count  <= 16'd0;
      abort_count <= 16'd0;
    end else begin
      if (drop & (drop_count != 16'hFFFF))
        drop_count <= drop_count + 16'd1;
      if (abort & (abort_count != 16'hFFFF))
        abort_count <= abort_count + 16'd1;
    end
  end

endmodule
