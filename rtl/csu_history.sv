// ============================================================================
// csu_history.sv         Bin history of 16 chirps and its port 0
// ============================================================================

module csu_history #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               bin_valid,
  input  logic [3:0]         slot,
  input  logic [1:0]         dump_pass,
  input  logic [LANES*32-1:0] bin_i,
  input  logic [LANES*32-1:0] bin_q,
  output logic               dump_done,

  input  logic               rd_req,
  input  logic [7:0]         rd_addr,
  output logic               rd_grant,
  output logic               rd_valid,
  output logic [31:0]        rd_i,
  output logic [31:0]        rd_q,

  input  logic               host_req,
  input  logic [7:0]         host_addr,
  output logic               host_done
);

  localparam int LANE_BITS = $clog2(LANES);

  logic                 writing;
  logic [LANE_BITS-1:0] lane;
  logic [7:0]           base;
  logic                 last_lane;
  logic [1:0]           rd_pipe;
  logic                 host_grant;
  logic                 host_wait;
  logic [1:0]           host_pipe;
  logic                 en;
  logic [7:0]           addr;
  logic [31:0]          wdata_i;
  logic [31:0]          wdata_q;

  // Bin dump
  // The lanes hold their bins until the next pass ends, so the words are
  // taken from the lane outputs one per cycle without a copy.
  assign last_lane = lane == LANE_BITS'(LANES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing   <= 1'b0;
      lane      <= '0;
      dump_done <= 1'b0;
    end else begin
      dump_done <= writing & last_lane;
      if (bin_valid) begin
        writing <= 1'b1;
        lane    <= '0;
      end else if (writing) begin
        writing <= !last_lane;
        lane    <= lane + LANE_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid)
      base <= {slot, 4'd0} + 8'(LANES * dump_pass);
  end

  always_comb begin
    wdata_i = bin_i[lane*32 +: 32];
    wdata_q = bin_q[lane*32 +: 32];
  end

  // Port 0 arbitration
  // Writes go first, then peak reads, then host reads. A host read waits in
  // flight until its data is back so that it is issued once.
  assign rd_grant   = rd_req & !writing;
  assign host_grant = host_req & !host_wait & !writing & !rd_req;

  always_comb begin
    en = writing | rd_grant | host_grant;
    if (writing)
      addr = base + 8'(lane);
    else if (rd_req)
      addr = rd_addr;
    else
      addr = host_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_pipe   <= 2'b00;
      host_pipe <= 2'b00;
      host_wait <= 1'b0;
    end else begin
      rd_pipe   <= {rd_pipe[0], rd_grant};
      host_pipe <= {host_pipe[0], host_grant};
      if (host_grant)
        host_wait <= 1'b1;
      else if (host_done)
        host_wait <= 1'b0;
    end
  end

  assign rd_valid  = rd_pipe[1];
  assign host_done = host_pipe[1];

  // Macros
  csu_sram_256x32 u_hist_i (
    .clk    (clk),
    .en0    (en),
    .we0    (writing),
    .addr0  (addr),
    .wdata0 (wdata_i),
    .rdata0 (rd_i)
  );

  csu_sram_256x32 u_hist_q (
    .clk    (clk),
    .en0    (en),
    .we0    (writing),
    .addr0  (addr),
    .wdata0 (wdata_q),
    .rdata0 (rd_q)
  );

endmodule
