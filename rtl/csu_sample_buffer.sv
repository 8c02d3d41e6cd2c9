// ============================================================================
// csu_sample_buffer.sv   Two sample banks in four 512x32 macros
// ============================================================================

module csu_sample_buffer (
  input  logic         clk,

  input  logic [3:0]   wr_en,
  input  logic [8:0]   wr_addr,
  input  logic [31:0]  wr_data,

  input  logic         buf_en,
  input  logic         buf_bank,
  input  logic [9:0]   buf_addr,
  output logic [127:0] buf_rdata
);

  logic [3:0] read_en;

  // Port 1 select
  assign read_en[0] = buf_en & !buf_bank & !buf_addr[9];
  assign read_en[1] = buf_en & !buf_bank &  buf_addr[9];
  assign read_en[2] = buf_en &  buf_bank & !buf_addr[9];
  assign read_en[3] = buf_en &  buf_bank &  buf_addr[9];

  // Port 0 only writes, so its read data is left open.
  // verilator lint_off PINCONNECTEMPTY

  // Bank 0
  csu_sram_512x32 u_sb0 (
    .clk    (clk),
    .en0    (wr_en[0]),
    .we0    (wr_en[0]),
    .addr0  (wr_addr),
    .wdata0 (wr_data),
    .rdata0 (),
    .en1    (read_en[0]),
    .addr1  (buf_addr[8:0]),
    .rdata1 (buf_rdata[31:0])
  );

  csu_sram_512x32 u_sb1 (
    .clk    (clk),
    .en0    (wr_en[1]),
    .we0    (wr_en[1]),
    .addr0  (wr_addr),
    .wdata0 (wr_data),
    .rdata0 (),
    .en1    (read_en[1]),
    .addr1  (buf_addr[8:0]),
    .rdata1 (buf_rdata[63:32])
  );

  // Bank 1
  csu_sram_512x32 u_sb2 (
    .clk    (clk),
    .en0    (wr_en[2]),
    .we0    (wr_en[2]),
    .addr0  (wr_addr),
    .wdata0 (wr_data),
    .rdata0 (),
    .en1    (read_en[2]),
    .addr1  (buf_addr[8:0]),
    .rdata1 (buf_rdata[95:64])
  );

  csu_sram_512x32 u_sb3 (
    .clk    (clk),
    .en0    (wr_en[3]),
    .we0    (wr_en[3]),
    .addr0  (wr_addr),
    .wdata0 (wr_data),
    .rdata0 (),
    .en1    (read_en[3]),
    .addr1  (buf_addr[8:0]),
    .rdata1 (buf_rdata[127:96])
  );

  // verilator lint_on PINCONNECTEMPTY

endmodule
