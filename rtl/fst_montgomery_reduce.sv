// =============================================================================
// fst_montgomery_reduce.sv
// Two-stage reduction of product rows by 2^-48
// =============================================================================

module fst_montgomery_reduce #(
  parameter int ROWS = 2
) (
  input  logic        clk,
  input  logic [67:0] rows [ROWS],
  input  logic        replace,
  input  logic [32:0] replacement,
  output logic [32:0] product
);

  // Both folds use 2^-24 = -127 mod p, so a row r = h * 2^24 + l folds to
  // h + l + {~l, 7'h7F} - (2^31 - 1). The subtracted constants of all folded
  // rows are collected into one constant row per fold. The result is
  // congruent, not canonical, and stays below 2^33.

  localparam longint unsigned PRIME = 64'h7F000001;

  function automatic logic [30:0] fold_constant(int count);
    longint unsigned offset;
    offset = (longint'(count) * 64'h7FFFFFFF) % PRIME;
    return 31'((PRIME - offset) % PRIME);
  endfunction

  localparam logic [30:0] FOLD_ONE = fold_constant(ROWS);
  localparam logic [30:0] FOLD_TWO = fold_constant(2);

  // ===========================================================================
  // Both folds
  // ===========================================================================

  // The second fold works on the carry-save rows of the first, so both
  // trees share one stage and the carry-propagate add has the next alone.

  logic [44:0] fold_one_rows [3*ROWS+1];
  logic [44:0] fold_one_sum;
  logic [44:0] fold_one_carry;

  for (genvar row = 0; row < ROWS; row++) begin : gen_fold_one
    assign fold_one_rows[3*row]   = {1'b0, rows[row][67:24]};
    assign fold_one_rows[3*row+1] = {21'b0, rows[row][23:0]};
    assign fold_one_rows[3*row+2] = {14'b0, ~rows[row][23:0], 7'h7F};
  end

  assign fold_one_rows[3*ROWS] = {14'b0, FOLD_ONE};

  fst_csa_tree #(.ROWS(3*ROWS+1), .WIDTH(45)) u_fold_one_tree (
    .rows  (fold_one_rows),
    .sum   (fold_one_sum),
    .carry (fold_one_carry)
  );

  logic [32:0] fold_two_rows [7];
  logic [32:0] fold_two_sum;
  logic [32:0] fold_two_carry;

  assign fold_two_rows[0] = {12'b0, fold_one_sum[44:24]};
  assign fold_two_rows[1] = {9'b0, fold_one_sum[23:0]};
  assign fold_two_rows[2] = {2'b0, ~fold_one_sum[23:0], 7'h7F};
  assign fold_two_rows[3] = {12'b0, fold_one_carry[44:24]};
  assign fold_two_rows[4] = {9'b0, fold_one_carry[23:0]};
  assign fold_two_rows[5] = {2'b0, ~fold_one_carry[23:0], 7'h7F};
  assign fold_two_rows[6] = {2'b0, FOLD_TWO};

  fst_csa_tree #(.ROWS(7), .WIDTH(33)) u_fold_two_tree (
    .rows  (fold_two_rows),
    .sum   (fold_two_sum),
    .carry (fold_two_carry)
  );

  logic [32:0] fold_two_sum_q;
  logic [32:0] fold_two_carry_q;

  always_ff @(posedge clk) begin
    fold_two_sum_q   <= fold_two_sum;
    fold_two_carry_q <= fold_two_carry;
  end

  // ===========================================================================
  // Carry-propagate add
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (replace) begin
      product <= replacement;
    end else begin
      product <= fold_two_sum_q + fold_two_carry_q;
    end
  end

endmodule
