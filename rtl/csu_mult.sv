// ============================================================================
// csu_mult.sv            Signed Booth multiplier with compressor tree
// ============================================================================

module csu_mult #(
  parameter int WA     = 16,
  parameter int WB     = 16,
  parameter int STAGES = 1
) (
  input  logic                    clk,
  input  logic signed [WA-1:0]    a,
  input  logic signed [WB-1:0]    b,
  output logic signed [WA+WB-1:0] p
);

  localparam int P      = WA + WB;
  localparam int WBE    = WB + (WB % 2);
  localparam int DIGITS = WBE / 2;
  localparam int ROWS   = DIGITS + 1;
  localparam int WIDE   = WA + WBE;

  // Rows left after one tree level: 3:2 counters, or one 4:2 on the last four rows
  function automatic int next_rows(input int rows);
    return (rows == 4) ? 2 : 2 * (rows / 3) + (rows % 3);
  endfunction

  function automatic int rows_at(input int depth);
    int rows;
    rows = ROWS;
    for (int l = 0; l < depth; l++) begin
      rows = next_rows(rows);
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int rows;
    int levels;
    rows = ROWS;
    levels = 0;
    for (int l = 0; l < 64; l++) begin
      if (rows > 2) begin
        rows = next_rows(rows);
        levels++;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  wire [LEVELS:0][ROWS-1:0][P-1:0] tree;

  // ==========================================================================
  // Booth digits and partial products
  // ==========================================================================

  logic [WBE:0]      b_ext;
  logic [WA:0]       a_ext;
  logic [DIGITS-1:0] neg;

  assign b_ext = {WBE'(b), 1'b0};
  assign a_ext = {a[WA-1], a};

  for (genvar j = 0; j < DIGITS; j++) begin : digit
    logic [2:0]      triplet;
    logic            one;
    logic            two;
    logic [WA:0]     magnitude;
    logic [WA:0]     term;
    logic            sign;
    logic [WIDE-1:0] row;

    assign triplet   = b_ext[2*j +: 3];
    assign one       = triplet[1] ^ triplet[0];
    assign two       = (triplet == 3'b100) | (triplet == 3'b011);
    assign neg[j]    = triplet[2];
    assign magnitude = ({(WA+1){one}} & a_ext) | ({(WA+1){two}} & {a, 1'b0});
    assign term      = magnitude ^ {(WA+1){neg[j]}};
    assign sign      = term[WA];

    // Sign extension is replaced by the usual constant ones. They sum to
    // 2**(WA+2*DIGITS), which lies above the product and drops out.
    if (j == 0) begin : first
      assign row = WIDE'({~sign, sign, sign, term[WA-1:0]});
    end else begin : other
      assign row = (WIDE'({1'b1, ~sign, term[WA-1:0]}) << (2 * j))
                 | (WIDE'(neg[j-1]) << (2 * j - 2));
    end

    assign tree[0][j] = row[P-1:0];
  end

  assign tree[0][DIGITS] = P'(neg[DIGITS-1]) << (2 * DIGITS - 2);

  // ==========================================================================
  // Carry-save tree
  // ==========================================================================

  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int IN     = rows_at(l);
    localparam int OUT    = rows_at(l + 1);
    localparam int GROUPS = (IN == 4) ? 0 : IN / 3;
    localparam int REST   = (IN == 4) ? 0 : IN % 3;

    // 4:2 compressor on the last four rows
    if (IN == 4) begin : quad
      logic [P-1:0] x1;
      logic [P-1:0] x2;
      logic [P-1:0] x3;
      logic [P-1:0] x4;
      logic [P-1:0] odd3;
      logic [P-1:0] odd4;
      logic [P-1:0] majority;
      logic [P-1:0] cin;
      logic [P-1:0] carry;

      assign x1       = tree[l][0];
      assign x2       = tree[l][1];
      assign x3       = tree[l][2];
      assign x4       = tree[l][3];
      assign odd3     = x1 ^ x2 ^ x3;
      assign majority = (x1 & x2) | (x1 & x3) | (x2 & x3);
      assign cin      = {majority[P-2:0], 1'b0};
      assign odd4     = odd3 ^ x4;
      assign carry    = (odd4 & cin) | (~odd4 & x4);

      assign tree[l+1][0] = odd4 ^ cin;
      assign tree[l+1][1] = {carry[P-2:0], 1'b0};
    end

    // 3:2 counters
    for (genvar g = 0; g < GROUPS; g++) begin : triple
      logic [P-1:0] x1;
      logic [P-1:0] x2;
      logic [P-1:0] x3;
      logic [P-1:0] carry;

      assign x1    = tree[l][3*g];
      assign x2    = tree[l][3*g+1];
      assign x3    = tree[l][3*g+2];
      assign carry = (x1 & x2) | (x1 & x3) | (x2 & x3);

      assign tree[l+1][2*g]   = x1 ^ x2 ^ x3;
      assign tree[l+1][2*g+1] = {carry[P-2:0], 1'b0};
    end

    for (genvar r = 0; r < REST; r++) begin : pass
      assign tree[l+1][2*GROUPS+r] = tree[l][3*GROUPS+r];
    end

    for (genvar r = OUT; r < ROWS; r++) begin : unused
      assign tree[l+1][r] = '0;
    end
  end

  // ==========================================================================
  // Final add
  // ==========================================================================

  logic [P-1:0] sum_row;
  logic [P-1:0] carry_row;

  if (STAGES == 2) begin : registered
    always_ff @(posedge clk) begin
      sum_row   <= tree[LEVELS][0];
      carry_row <= tree[LEVELS][1];
    end
  end else begin : direct
    assign sum_row   = tree[LEVELS][0];
    assign carry_row = tree[LEVELS][1];
  end

  // Kogge-Stone carry network, written out so that synthesis keeps its depth
  localparam int SPANS = $clog2(P);

  logic [SPANS:0][P-1:0] generate_bit;
  logic [SPANS:0][P-1:0] propagate_bit;
  logic [P-1:0]          half_sum;

  assign half_sum         = sum_row ^ carry_row;
  assign generate_bit[0]  = sum_row & carry_row;
  assign propagate_bit[0] = half_sum;

  for (genvar s = 0; s < SPANS; s++) begin : span
    localparam int D = 1 << s;

    assign generate_bit[s+1][D-1:0]  = generate_bit[s][D-1:0];
    assign propagate_bit[s+1][D-1:0] = propagate_bit[s][D-1:0];
    assign generate_bit[s+1][P-1:D]  = generate_bit[s][P-1:D]
                                     | (propagate_bit[s][P-1:D] & generate_bit[s][P-D-1:0]);
    assign propagate_bit[s+1][P-1:D] = propagate_bit[s][P-1:D] & propagate_bit[s][P-D-1:0];
  end

  assign p = half_sum ^ {generate_bit[SPANS][P-2:0], 1'b0};

endmodule
