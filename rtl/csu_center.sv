// ============================================================================
// csu_center.sv          Center stage with window and NCO mix
// ============================================================================

module csu_center #(
  parameter int MULT_STAGES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pass_start,
  input  logic               pass_bank,
  input  logic [35:0]        nco_phase0,
  input  logic [35:0]        nco_freq0,
  input  logic [35:0]        nco_slope,
  output logic               pass_reading,
  output logic               buf_en,
  output logic               buf_bank,
  output logic [9:0]         buf_addr,
  input  logic [127:0]       buf_rdata,
  output logic               tbl_nco_en,
  output logic [7:0]         tbl_nco_addr,
  input  logic [31:0]        tbl_nco_rdata,
  output logic               tbl_win_en,
  output logic [7:0]         tbl_win_addr,
  input  logic [31:0]        tbl_win_rdata,
  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  localparam int READ_LATENCY = 2;

  // ==========================================================================
  // Buffer and window reads
  // ==========================================================================

  logic       start;
  logic [9:0] index_next;
  logic       reading_next;

  assign start        = pass_start & ~pass_reading;
  assign index_next   = start ? 10'd0 : buf_addr + 10'd1;
  assign reading_next = start | (pass_reading & (buf_addr != 10'd1023));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_reading <= 1'b0;
      tbl_win_en   <= 1'b0;
    end else begin
      pass_reading <= reading_next;
      tbl_win_en   <= reading_next & ~index_next[0];
    end
  end

  assign buf_en = pass_reading;

  // Window word h is n / 2 in the first half and (1023 - n) / 2 in the second
  always_ff @(posedge clk) begin
    if (reading_next) begin
      buf_addr     <= index_next;
      tbl_win_addr <= index_next[8:1] ^ {8{index_next[9]}};
    end
    if (start) begin
      buf_bank <= pass_bank;
    end
  end

  // ==========================================================================
  // Read pipeline control
  // ==========================================================================

  logic [READ_LATENCY-1:0] read_valid;
  logic [READ_LATENCY-1:0] read_first;
  logic [READ_LATENCY-1:0] read_last;
  logic [1:0]              read_word [READ_LATENCY];
  logic                    read_odd [READ_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_first <= '0;
      read_last  <= '0;
    end else begin
      read_valid <= {read_valid[READ_LATENCY-2:0], pass_reading};
      read_first <= {read_first[READ_LATENCY-2:0], pass_reading & (buf_addr == 10'd0)};
      read_last  <= {read_last[READ_LATENCY-2:0], pass_reading & (buf_addr == 10'd1023)};
    end
  end

  always_ff @(posedge clk) begin
    read_word[0] <= {buf_bank, buf_addr[9]};
    read_odd[0]  <= buf_addr[0] ^ buf_addr[9];
    for (int s = 1; s < READ_LATENCY; s++) begin
      read_word[s] <= read_word[s-1];
      read_odd[s]  <= read_odd[s-1];
    end
  end

  // ==========================================================================
  // Sample and coefficient select
  // ==========================================================================

  logic               select_valid;
  logic               select_first;
  logic               select_last;
  logic signed [15:0] select_i;
  logic signed [15:0] select_q;
  logic signed [15:0] select_window;
  logic [31:0]        word;

  assign word = buf_rdata[32 * read_word[READ_LATENCY-1] +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_first <= 1'b0;
      select_last  <= 1'b0;
    end else begin
      select_valid <= read_valid[READ_LATENCY-1];
      select_first <= read_first[READ_LATENCY-1];
      select_last  <= read_last[READ_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    select_i      <= word[15:0];
    select_q      <= word[31:16];
    select_window <= read_odd[READ_LATENCY-1] ? tbl_win_rdata[31:16] : tbl_win_rdata[15:0];
  end

  // ==========================================================================
  // Window
  // ==========================================================================

  logic signed [31:0] window_product_i;
  logic signed [31:0] window_product_q;

  csu_mult #(.WA(16), .WB(16), .STAGES(MULT_STAGES)) mult_window_i (
    .clk (clk),
    .a   (select_i),
    .b   (select_window),
    .p   (window_product_i)
  );

  csu_mult #(.WA(16), .WB(16), .STAGES(MULT_STAGES)) mult_window_q (
    .clk (clk),
    .a   (select_q),
    .b   (select_window),
    .p   (window_product_q)
  );

  logic               windowed_valid;
  logic               windowed_first;
  logic               windowed_last;
  logic signed [15:0] windowed_i;
  logic signed [15:0] windowed_q;
  logic [MULT_STAGES-1:0] window_valid;
  logic [MULT_STAGES-1:0] window_first;
  logic [MULT_STAGES-1:0] window_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= '0;
      window_first <= '0;
      window_last  <= '0;
    end else begin
      window_valid[0] <= select_valid;
      window_first[0] <= select_first;
      window_last[0]  <= select_last;
      for (int s = 1; s < MULT_STAGES; s++) begin
        window_valid[s] <= window_valid[s-1];
        window_first[s] <= window_first[s-1];
        window_last[s]  <= window_last[s-1];
      end
    end
  end

  assign windowed_valid = window_valid[MULT_STAGES-1];
  assign windowed_first = window_first[MULT_STAGES-1];
  assign windowed_last  = window_last[MULT_STAGES-1];

  always_ff @(posedge clk) begin
    windowed_i <= window_product_i[30:15];
    windowed_q <= window_product_q[30:15];
  end

  // ==========================================================================
  // NCO
  // ==========================================================================

  // The NCO runs MULT_STAGES cycles behind the buffer reads, so its table word arrives
  // together with the windowed sample and needs no delay registers.
  logic [MULT_STAGES-1:0] nco_start;
  logic [MULT_STAGES-1:0] nco_reading;
  logic [35:0]            phase;
  logic [35:0]            frequency;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nco_start   <= '0;
      nco_reading <= '0;
    end else begin
      nco_start[0]   <= start;
      nco_reading[0] <= pass_reading;
      for (int s = 1; s < MULT_STAGES; s++) begin
        nco_start[s]   <= nco_start[s-1];
        nco_reading[s] <= nco_reading[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (nco_start[MULT_STAGES-1]) begin
      phase     <= nco_phase0;
      frequency <= nco_freq0;
    end else if (nco_reading[MULT_STAGES-1]) begin
      phase     <= phase + frequency;
      frequency <= frequency + nco_slope;
    end
  end

  assign tbl_nco_en   = nco_reading[MULT_STAGES-1];
  assign tbl_nco_addr = phase[33:26];

  // ==========================================================================
  // Quadrant
  // ==========================================================================

  logic [1:0]         quadrant [READ_LATENCY];
  logic signed [15:0] table_sine;
  logic signed [15:0] table_cosine;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] mix_cosine;
  logic signed [15:0] mix_sine;

  always_ff @(posedge clk) begin
    quadrant[0] <= phase[35:34];
    for (int s = 1; s < READ_LATENCY; s++) begin
      quadrant[s] <= quadrant[s-1];
    end
  end

  assign table_sine   = tbl_nco_rdata[15:0];
  assign table_cosine = tbl_nco_rdata[31:16];

  always_comb begin
    case (quadrant[READ_LATENCY-1])
      2'd0: begin
        cosine = table_cosine;
        sine   = table_sine;
      end
      2'd1: begin
        cosine = -table_sine;
        sine   = table_cosine;
      end
      2'd2: begin
        cosine = -table_cosine;
        sine   = -table_sine;
      end
      default: begin
        cosine = table_sine;
        sine   = -table_cosine;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    mix_cosine <= cosine;
    mix_sine   <= sine;
  end

  // ==========================================================================
  // Mix
  // ==========================================================================

  logic signed [31:0] mix_i_cosine;
  logic signed [31:0] mix_q_sine;
  logic signed [31:0] mix_q_cosine;
  logic signed [31:0] mix_i_sine;

  csu_mult #(.WA(16), .WB(16), .STAGES(MULT_STAGES)) mult_i_cosine (
    .clk (clk),
    .a   (windowed_i),
    .b   (mix_cosine),
    .p   (mix_i_cosine)
  );

  csu_mult #(.WA(16), .WB(16), .STAGES(MULT_STAGES)) mult_q_sine (
    .clk (clk),
    .a   (windowed_q),
    .b   (mix_sine),
    .p   (mix_q_sine)
  );

  csu_mult #(.WA(16), .WB(16), .STAGES(MULT_STAGES)) mult_q_cosine (
    .clk (clk),
    .a   (windowed_q),
    .b   (mix_cosine),
    .p   (mix_q_cosine)
  );

  csu_mult #(.WA(16), .WB(16), .STAGES(MULT_STAGES)) mult_i_sine (
    .clk (clk),
    .a   (windowed_i),
    .b   (mix_sine),
    .p   (mix_i_sine)
  );

  logic [MULT_STAGES-1:0] mix_valid;
  logic [MULT_STAGES-1:0] mix_first;
  logic [MULT_STAGES-1:0] mix_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mix_valid <= '0;
      mix_first <= '0;
      mix_last  <= '0;
    end else begin
      mix_valid[0] <= windowed_valid;
      mix_first[0] <= windowed_first;
      mix_last[0]  <= windowed_last;
      for (int s = 1; s < MULT_STAGES; s++) begin
        mix_valid[s] <= mix_valid[s-1];
        mix_first[s] <= mix_first[s-1];
        mix_last[s]  <= mix_last[s-1];
      end
    end
  end

  logic signed [31:0] product_i_cosine;
  logic signed [31:0] product_q_sine;
  logic signed [31:0] product_q_cosine;
  logic signed [31:0] product_i_sine;

  always_ff @(posedge clk) begin
    product_i_cosine <= mix_i_cosine;
    product_q_sine   <= mix_q_sine;
    product_q_cosine <= mix_q_cosine;
    product_i_sine   <= mix_i_sine;
  end

  // ==========================================================================
  // Mixed sample
  // ==========================================================================

  logic [31:0] sum_i;
  logic [31:0] sum_q;

  assign sum_i = product_i_cosine + product_q_sine;
  assign sum_q = product_q_cosine - product_i_sine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= mix_valid[MULT_STAGES-1];
      out_first <= mix_first[MULT_STAGES-1];
      out_last  <= mix_last[MULT_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    out_i <= sum_i[31:16];
    out_q <= sum_q[31:16];
  end

endmodule
