// =============================================================================
// fst_load_path.sv
// First-round input from the base state and nonce
// =============================================================================

module fst_load_path (
  input  logic        clk,

  input  logic [32:0] base_word,
  input  logic [3:0]  coefficient,

  input  logic [32:0] scaled_nonce,
  input  logic [30:0] round_constant,

  output logic [33:0] value_sum,
  output logic [33:0] value_carry
);

  // The base state already holds the external layer of the job state with
  // the nonce lane zeroed, so the nonce enters as coefficient * nonce, the
  // column of the external matrix that belongs to the nonce lane.

  // ===========================================================================
  // Operand register
  // ===========================================================================

  logic [32:0] base_q;
  logic [3:0]  coefficient_q;

  always_ff @(posedge clk) begin
    base_q        <= base_word;
    coefficient_q <= coefficient;
  end

  // ===========================================================================
  // Sum
  // ===========================================================================

  logic [36:0] rows [6];
  logic [36:0] row_sum;
  logic [36:0] row_carry;

  assign rows[0] = 37'(base_q);
  assign rows[1] = 37'(round_constant);

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_nonce_rows
    assign rows[2+bit_index] = coefficient_q[bit_index] ? 37'(scaled_nonce) << bit_index : '0;
  end

  fst_csa_tree #(.ROWS(6), .WIDTH(37)) u_tree (
    .rows  (rows),
    .sum   (row_sum),
    .carry (row_carry)
  );

  logic [36:0] total_q;

  always_ff @(posedge clk) begin
    total_q <= row_sum + row_carry;
  end

  // ===========================================================================
  // Fold to 32 bits
  // ===========================================================================

  // The fold enters as the row {h, 0, ~h} and a constant of -63. Its two
  // rows leave in carry-save form and share the issue adder.

  localparam logic [33:0] FOLD_OFFSET = 34'h3FFFFFFC1;

  logic [5:0]  high;
  logic [33:0] fold_rows [3];

  assign high         = total_q[36:31];
  assign fold_rows[0] = 34'(total_q[30:0]);
  assign fold_rows[1] = {4'b0, high, 18'b0, ~high};
  assign fold_rows[2] = FOLD_OFFSET;

  fst_csa_tree #(.ROWS(3), .WIDTH(34)) u_fold_tree (
    .rows  (fold_rows),
    .sum   (value_sum),
    .carry (value_carry)
  );

endmodule
