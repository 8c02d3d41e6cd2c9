// ============================================================================
// csu_clock_mux.sv       Scan clock select at a functional clock root
// ============================================================================

module csu_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk
);

  // The kit has no clock mux. mux2_4 keeps the polarity, its A0 and A1 arcs
  // match, and it drives the root of the tree with a sharp edge.
  sky130_fd_sc_hd__mux2_4 mux (
    .A0 (clk_func),
    .A1 (clk_scan),
    .S  (scan_mode),
    .X  (clk)
  );

endmodule
