// =============================================================================
// fst_nonce_test.sv
// Nonce counters and the leading-zero test
// =============================================================================

module fst_nonce_test (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        flush,

  input  logic        start_load,
  input  logic [31:0] start_value,
  input  logic [4:0]  step,
  input  logic [4:0]  difficulty,

  input  logic        scaled_start_load,
  input  logic        scaled_step_load,
  input  logic [32:0] cube,
  input  logic        advance,
  output logic [32:0] scaled_nonce,

  input  logic        slot_valid,
  input  logic [32:0] slot_word,
  input  logic        output_valid,
  input  logic [32:0] output_word,

  output logic        own_valid,
  output logic        own_permutation,
  output logic        own_found,
  output logic [31:0] own_data
);

  localparam logic [31:0] PRIME        = 32'h7F000001;
  localparam logic [30:0] FOLD         = 31'h7E000003;
  localparam logic [33:0] MINUS_PRIME  = 34'h380FFFFFF;
  localparam logic [33:0] MINUS_DOUBLE = 34'h301FFFFFE;

  // ===========================================================================
  // Scaled nonce for the load path
  // ===========================================================================

  // The load path adds the nonce as n * 2^48 mod p. The next value is kept
  // ready three cycles after every change, far inside the 16 cycles per slot.
  // The adder reads a delayed copy, away from the load-path fanout.

  logic [32:0] scaled_step_q;
  logic [32:0] scaled_copy_q;
  logic [33:0] scaled_sum_q;
  logic [32:0] scaled_next_q;
  logic [2:0]  scaled_high;
  logic [31:0] scaled_high_folded;

  always_ff @(posedge clk) begin
    if (scaled_start_load) begin
      scaled_nonce <= cube;
    end else if (advance) begin
      scaled_nonce <= scaled_next_q;
    end
    if (scaled_step_load) begin
      scaled_step_q <= cube;
    end
  end

  assign scaled_high        = scaled_sum_q[33:31];
  assign scaled_high_folded = {5'b0, scaled_high, 24'b0} - 32'(scaled_high);

  always_ff @(posedge clk) begin
    scaled_copy_q <= scaled_nonce;
    scaled_sum_q  <= 34'(scaled_copy_q) + 34'(scaled_step_q);
    scaled_next_q <= 33'(scaled_sum_q[30:0]) + 33'(scaled_high_folded);
  end

  // ===========================================================================
  // Plain nonce of the next completing slot
  // ===========================================================================

  logic [31:0] nonce_q;
  logic        exhausted_q;
  logic [4:0]  difficulty_q;
  logic [32:0] nonce_next;
  logic        nonce_usable;

  assign nonce_next   = 33'(nonce_q) + 33'(step);
  assign nonce_usable = !exhausted_q && nonce_q < PRIME;

  always_ff @(posedge clk) begin
    if (start_load) begin
      nonce_q      <= start_value;
      exhausted_q  <= 1'b0;
      difficulty_q <= difficulty;
    end else if (own_valid && !own_permutation) begin
      nonce_q     <= nonce_next[31:0];
      exhausted_q <= exhausted_q || nonce_next[32];
    end
  end

  // ===========================================================================
  // Conversion out of the scaled form
  // ===========================================================================

  // Two folds by 2^-24 remove the 2^48 factor. The second result is below
  // 2^32 + 2^25, under 3p.

  logic        tap_valid_q;
  logic        tap_permutation_q;
  logic [32:0] tap_word_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n || flush) begin
      tap_valid_q <= 1'b0;
    end else begin
      tap_valid_q <= slot_valid || output_valid;
    end
  end

  always_ff @(posedge clk) begin
    tap_permutation_q <= output_valid;
    tap_word_q        <= output_valid ? output_word : slot_word;
  end

  logic        first_valid_q;
  logic        first_permutation_q;
  logic [32:0] first_sum_q;
  logic [32:0] first_carry_q;
  logic        first_word_valid_q;
  logic        first_word_permutation_q;
  logic [32:0] first_word_q;
  logic        second_valid_q;
  logic        second_permutation_q;
  logic [32:0] second_sum_q;
  logic [32:0] second_carry_q;
  logic        second_word_valid_q;
  logic        second_word_permutation_q;
  logic [32:0] second_word_q;
  logic        canonical_valid_q;
  logic        canonical_permutation_q;
  logic [30:0] canonical_word_q;

  logic [32:0] first_rows [4];
  logic [32:0] first_sum;
  logic [32:0] first_carry;
  logic [32:0] second_rows [4];
  logic [32:0] second_sum;
  logic [32:0] second_carry;

  assign first_rows[0] = {24'b0, tap_word_q[32:24]};
  assign first_rows[1] = {9'b0, tap_word_q[23:0]};
  assign first_rows[2] = {2'b0, ~tap_word_q[23:0], 7'h7F};
  assign first_rows[3] = {2'b0, FOLD};

  fst_csa_tree #(.ROWS(4), .WIDTH(33)) u_first_tree (
    .rows  (first_rows),
    .sum   (first_sum),
    .carry (first_carry)
  );

  assign second_rows[0] = {24'b0, first_word_q[32:24]};
  assign second_rows[1] = {9'b0, first_word_q[23:0]};
  assign second_rows[2] = {2'b0, ~first_word_q[23:0], 7'h7F};
  assign second_rows[3] = {2'b0, FOLD};

  fst_csa_tree #(.ROWS(4), .WIDTH(33)) u_second_tree (
    .rows  (second_rows),
    .sum   (second_sum),
    .carry (second_carry)
  );

  logic [33:0] less_prime;
  logic [33:0] less_double;
  logic [30:0] canonical_word;

  assign less_prime  = 34'(second_word_q) + MINUS_PRIME;
  assign less_double = 34'(second_word_q) + MINUS_DOUBLE;

  logic unused_high_bits;
  assign unused_high_bits = ^{less_prime[32:31], less_double[32:31]};

  always_comb begin
    if (!less_double[33]) begin
      canonical_word = less_double[30:0];
    end else if (!less_prime[33]) begin
      canonical_word = less_prime[30:0];
    end else begin
      canonical_word = second_word_q[30:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || flush) begin
      first_valid_q       <= 1'b0;
      first_word_valid_q  <= 1'b0;
      second_valid_q      <= 1'b0;
      second_word_valid_q <= 1'b0;
      canonical_valid_q   <= 1'b0;
    end else begin
      first_valid_q       <= tap_valid_q;
      first_word_valid_q  <= first_valid_q;
      second_valid_q      <= first_word_valid_q;
      second_word_valid_q <= second_valid_q;
      canonical_valid_q   <= second_word_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    first_permutation_q       <= tap_permutation_q;
    first_sum_q               <= first_sum;
    first_carry_q             <= first_carry;
    first_word_permutation_q  <= first_permutation_q;
    first_word_q              <= first_sum_q + first_carry_q;
    second_permutation_q      <= first_word_permutation_q;
    second_sum_q              <= second_sum;
    second_carry_q            <= second_carry;
    second_word_permutation_q <= second_permutation_q;
    second_word_q             <= second_sum_q + second_carry_q;
    canonical_permutation_q   <= second_word_permutation_q;
    canonical_word_q          <= canonical_word;
  end

  // ===========================================================================
  // Test
  // ===========================================================================

  logic [30:0] limit_mask;

  assign limit_mask = ~(31'h7FFFFFFF >> difficulty_q);

  assign own_valid       = canonical_valid_q;
  assign own_permutation = canonical_permutation_q;
  assign own_found       = nonce_usable && (canonical_word_q & limit_mask) == 31'b0;
  assign own_data        = canonical_permutation_q ? {1'b0, canonical_word_q} : nonce_q;

endmodule
