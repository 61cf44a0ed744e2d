// =============================================================================
// fst_modsquare.sv
// Three-stage Montgomery squarer, a * a * 2^-48 mod p
// =============================================================================

module fst_modsquare (
  input  logic        clk,
  input  logic [33:0] a,
  input  logic        replace,
  input  logic [32:0] replacement,
  output logic [32:0] product
);

  // Row i holds a_i * a_j for j > i at weight 2^(i+j+1) and a_i at 2^(2i).
  // Rows i and i + 18 never overlap, so the 34 rows pack into 18.

  // ===========================================================================
  // Partial products
  // ===========================================================================

  logic [67:0] square_rows [34];
  logic [67:0] packed_rows [18];
  logic [67:0] square_sum;
  logic [67:0] square_carry;

  for (genvar row = 0; row < 34; row++) begin : gen_partial
    logic [33:0] upper_terms;
    assign upper_terms = (a >> (row + 1)) & {34{a[row]}};
    assign square_rows[row] = 68'({upper_terms, 1'b0, a[row]}) << (2 * row);
  end

  for (genvar row = 0; row < 16; row++) begin : gen_pack
    assign packed_rows[row] = square_rows[row] | square_rows[row+18];
  end

  assign packed_rows[16] = square_rows[16];
  assign packed_rows[17] = square_rows[17];

  fst_csa_tree #(.ROWS(18), .WIDTH(68)) u_tree (
    .rows  (packed_rows),
    .sum   (square_sum),
    .carry (square_carry)
  );

  logic [67:0] product_rows [2];

  always_ff @(posedge clk) begin
    product_rows[0] <= square_sum;
    product_rows[1] <= square_carry;
  end

  // ===========================================================================
  // Reduction
  // ===========================================================================

  fst_montgomery_reduce #(.ROWS(2)) u_reduce (
    .clk         (clk),
    .rows        (product_rows),
    .replace     (replace),
    .replacement (replacement),
    .product     (product)
  );

endmodule
