// =============================================================================
// fst_sbox.sv
// Cube S-box from two Montgomery multipliers
// =============================================================================

module fst_sbox (
  input  logic        clk,
  input  logic [33:0] value,
  input  logic        scale,
  output logic [32:0] cube
);

  // Words are held as x * 2^48 mod p, so two multiplies by 2^-48 return the
  // cube in the same form. A scale pass replaces the square by 2^96 mod p and
  // so turns a plain word into that form.

  localparam logic [32:0] SCALE_FACTOR = 33'h018AF7F37;

  // ===========================================================================
  // Issue register and operand delay
  // ===========================================================================

  logic [33:0] value_q [4];
  logic        scale_q [3];

  always_ff @(posedge clk) begin
    value_q[0] <= value;
    value_q[1] <= value_q[0];
    value_q[2] <= value_q[1];
    value_q[3] <= value_q[2];
    scale_q[0] <= scale;
    scale_q[1] <= scale_q[0];
    scale_q[2] <= scale_q[1];
  end

  // ===========================================================================
  // Square and multiply
  // ===========================================================================

  logic [32:0] square;

  fst_modsquare u_square (
    .clk         (clk),
    .a           (value_q[0]),
    .replace     (scale_q[2]),
    .replacement (SCALE_FACTOR),
    .product     (square)
  );

  fst_modmul u_multiply (
    .clk     (clk),
    .a       ({1'b0, square}),
    .b       (value_q[3]),
    .product (cube)
  );

endmodule
