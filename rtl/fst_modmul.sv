// =============================================================================
// fst_modmul.sv
// Three-stage Montgomery multiplier, a * b * 2^-48 mod p
// =============================================================================

module fst_modmul (
  input  logic        clk,
  input  logic [33:0] a,
  input  logic [33:0] b,
  output logic [32:0] product
);

  // ===========================================================================
  // Partial products, two halves of 17 rows
  // ===========================================================================

  logic [50:0] low_rows  [17];
  logic [50:0] high_rows [17];
  logic [50:0] low_sum;
  logic [50:0] low_carry;
  logic [50:0] high_sum;
  logic [50:0] high_carry;

  for (genvar row = 0; row < 17; row++) begin : gen_partial
    assign low_rows[row]  = {17'b0, a & {34{b[row]}}} << row;
    assign high_rows[row] = {17'b0, a & {34{b[row+17]}}} << row;
  end

  fst_csa_tree #(.ROWS(17), .WIDTH(51)) u_low_tree (
    .rows  (low_rows),
    .sum   (low_sum),
    .carry (low_carry)
  );

  fst_csa_tree #(.ROWS(17), .WIDTH(51)) u_high_tree (
    .rows  (high_rows),
    .sum   (high_sum),
    .carry (high_carry)
  );

  logic [67:0] product_rows [4];

  always_ff @(posedge clk) begin
    product_rows[0] <= {17'b0, low_sum};
    product_rows[1] <= {17'b0, low_carry};
    product_rows[2] <= {high_sum, 17'b0};
    product_rows[3] <= {high_carry, 17'b0};
  end

  // ===========================================================================
  // Reduction
  // ===========================================================================

  fst_montgomery_reduce #(.ROWS(4)) u_reduce (
    .clk         (clk),
    .rows        (product_rows),
    .replace     (1'b0),
    .replacement (33'b0),
    .product     (product)
  );

endmodule
