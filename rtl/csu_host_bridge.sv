// ============================================================================
// csu_host_bridge.sv     Register port and its crossing into clk_core
// ============================================================================

module csu_host_bridge (
  // clk_host side
  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic        core_in_reset_host,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [10:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,

  // clk_core side
  //   core_req    pulse, one per host access
  //   core_we     1 for a write, held from core_req until core_done
  //   core_addr   word address, held likewise
  //   core_wdata  write data, held likewise
  //   core_done   pulse from the register block, in the cycle of core_req
  //               or any later cycle, exactly once per core_req
  //   core_rdata  read data, valid with core_done
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        core_req,
  output logic        core_we,
  output logic [10:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  // ==========================================================================
  // clk_host side
  // ==========================================================================

  logic        request_flag;
  logic        host_we_held;
  logic [10:0] host_addr_held;
  logic [31:0] host_wdata_held;
  logic        core_busy_host;
  logic        core_ack_host;
  logic        accept;
  logic        ack_arrived;
  logic        busy_flag;
  logic        ack_flag;
  logic [31:0] rdata_held;

  csu_sync #(
    .WIDTH (2)
  ) return_sync (
    .clk (clk_host),
    .d   ({busy_flag, ack_flag}),
    .q   ({core_busy_host, core_ack_host})
  );

  // Idle needs both return flags low as well as the request flag. The core
  // side finishes an access that a host reset has cut short, and its busy
  // flag keeps the held bus from being reloaded until then.
  assign accept = rst_host_n
                & host_req
                & !request_flag
                & !core_busy_host
                & !core_ack_host
                & !core_in_reset_host;

  assign ack_arrived = request_flag & core_ack_host;

  always_ff @(posedge clk_host) begin
    if (!rst_host_n) begin
      request_flag <= 1'b0;
      host_ack     <= 1'b0;
    end else begin
      if (accept)
        request_flag <= 1'b1;
      else if (ack_arrived)
        request_flag <= 1'b0;
      host_ack <= ack_arrived;
    end
  end

  // Held bus and read data
  always_ff @(posedge clk_host) begin
    if (accept) begin
      host_we_held    <= host_we;
      host_addr_held  <= host_addr;
      host_wdata_held <= host_wdata;
    end
  end

  always_ff @(posedge clk_host) begin
    if (ack_arrived & !host_we_held)
      host_rdata <= rdata_held;
  end

  // ==========================================================================
  // clk_core side
  // ==========================================================================

  logic request_core;
  logic start;

  csu_sync request_sync (
    .clk (clk_core),
    .d   (request_flag),
    .q   (request_core)
  );

  assign start = request_core & !busy_flag;

  // Idle, access (busy) and done (busy and ack)
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      busy_flag <= 1'b0;
      ack_flag  <= 1'b0;
      core_req  <= 1'b0;
    end else begin
      core_req <= start;
      if (start)
        busy_flag <= 1'b1;
      else if (ack_flag & !request_core)
        busy_flag <= 1'b0;
      if (core_done)
        ack_flag <= 1'b1;
      else if (!request_core)
        ack_flag <= 1'b0;
    end
  end

  // Captured bus and held read data
  always_ff @(posedge clk_core) begin
    if (start) begin
      core_we    <= host_we_held;
      core_addr  <= host_addr_held;
      core_wdata <= host_wdata_held;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_done)
      rdata_held <= core_rdata;
  end

endmodule
