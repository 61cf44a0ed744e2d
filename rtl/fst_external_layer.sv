// =============================================================================
// fst_external_layer.sv
// Streaming external matrix with a parallel write-back
// =============================================================================

module fst_external_layer (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        flush,
  input  logic        test_mode,

  input  logic        in_valid,
  input  logic [3:0]  in_lane,
  input  logic [2:0]  in_target,
  input  logic        in_last,
  input  logic [32:0] in_word,

  output logic        write_enable,
  output logic [2:0]  write_target,
  output logic        write_last,
  output logic [32:0] write_words [16]
);

  // Lanes arrive one per cycle. Each group of four passes the 4x4 matrix
  // and is reduced to canonical form; with y_g the group results and s' the
  // column sums of groups 0 to 2, the outputs are (y_g + s') + y_3 for
  // g < 3 and s' + 2 * y_3 for group 3. The first three sums are formed in
  // the spare cycles before y_3 arrives, so the last lane adds one stage.

  localparam logic [33:0] MINUS_PRIME  = 34'h380FFFFFF;
  localparam logic [33:0] MINUS_DOUBLE = 34'h301FFFFFE;

  // The three-operand sum goes through a carry-save row first, because
  // synthesis would otherwise chain two carry-propagate adds.

  function automatic logic [30:0] add_mod(logic [30:0] first, logic [30:0] second);
    logic [30:0] plain;
    logic [31:0] partial_sum;
    logic [30:0] majority;
    logic [31:0] reduced;
    plain       = first + second;
    partial_sum = 32'(first) ^ 32'(second) ^ MINUS_PRIME[31:0];
    majority    = (first & second) | ((first | second) & MINUS_PRIME[30:0]);
    reduced     = partial_sum + {majority, 1'b0};
    return reduced[31] ? plain : reduced[30:0];
  endfunction

  // ===========================================================================
  // Group buffer
  // ===========================================================================

  logic [32:0] first_word_q;
  logic [32:0] second_word_q;
  logic [32:0] third_word_q;
  logic [33:0] pair_q;

  // Each word of the buffer loads through a clock gate of its own
  logic [2:0] word_clock;

  for (genvar word = 0; word < 3; word++) begin : gen_word_gate
    fst_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && in_lane[1:0] == 2'(word)),
      .test_enable (test_mode),
      .gated_clk   (word_clock[word])
    );
  end

  always_ff @(posedge word_clock[0]) begin
    first_word_q <= in_word;
  end

  always_ff @(posedge word_clock[1]) begin
    second_word_q <= in_word;
    pair_q        <= 34'(first_word_q) + 34'(in_word);
  end

  always_ff @(posedge word_clock[2]) begin
    third_word_q <= in_word;
  end

  // ===========================================================================
  // Matrix, first half
  // ===========================================================================

  // t0 = x0 + x1, t1 = x2 + x3, t2 = 2 x1 + t1, t3 = 2 x3 + t0

  logic        group_end;
  logic [35:0] half_rows [3];
  logic [35:0] half_sum;
  logic [35:0] half_carry;

  assign group_end = in_valid && in_lane[1:0] == 2'd3;

  assign half_rows[0] = {2'b0, second_word_q, 1'b0};
  assign half_rows[1] = 36'(third_word_q);
  assign half_rows[2] = 36'(in_word);

  fst_csa_tree #(.ROWS(3), .WIDTH(36)) u_half_tree (
    .rows  (half_rows),
    .sum   (half_sum),
    .carry (half_carry)
  );

  logic        half_valid_q;
  logic [1:0]  half_group_q;
  logic [2:0]  half_target_q;
  logic        half_last_q;
  logic [33:0] term0_q;
  logic [33:0] term1_q;
  logic [35:0] term2_q;
  logic [35:0] term3_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n || flush) begin
      half_valid_q <= 1'b0;
    end else begin
      half_valid_q <= group_end;
    end
  end

  always_ff @(posedge clk) begin
    half_group_q  <= in_lane[3:2];
    half_target_q <= in_target;
    half_last_q   <= in_last;
    term0_q       <= pair_q;
    term1_q       <= 34'(third_word_q) + 34'(in_word);
    term2_q       <= half_sum + half_carry;
    term3_q       <= 36'(pair_q) + {2'b0, in_word, 1'b0};
  end

  // ===========================================================================
  // Matrix, second half
  // ===========================================================================

  // t4 = 4 t1 + t3, t5 = 4 t0 + t2, t6 = t3 + t5, t7 = t2 + t4
  // rows of the 4x4 matrix: t6, t5, t7, t4

  logic [36:0] row0_rows [3];
  logic [36:0] row2_rows [3];
  logic [36:0] row0_sum;
  logic [36:0] row0_carry;
  logic [36:0] row2_sum;
  logic [36:0] row2_carry;

  assign row0_rows[0] = 37'(term3_q);
  assign row0_rows[1] = {1'b0, term0_q, 2'b0};
  assign row0_rows[2] = 37'(term2_q);
  assign row2_rows[0] = 37'(term2_q);
  assign row2_rows[1] = {1'b0, term1_q, 2'b0};
  assign row2_rows[2] = 37'(term3_q);

  fst_csa_tree #(.ROWS(3), .WIDTH(37)) u_row0_tree (
    .rows  (row0_rows),
    .sum   (row0_sum),
    .carry (row0_carry)
  );

  fst_csa_tree #(.ROWS(3), .WIDTH(37)) u_row2_tree (
    .rows  (row2_rows),
    .sum   (row2_sum),
    .carry (row2_carry)
  );

  logic        matrix_valid_q;
  logic [1:0]  matrix_group_q;
  logic [2:0]  matrix_target_q;
  logic        matrix_last_q;
  logic [36:0] matrix_q [4];

  always_ff @(posedge clk) begin
    if (!core_rst_n || flush) begin
      matrix_valid_q <= 1'b0;
    end else begin
      matrix_valid_q <= half_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    matrix_group_q  <= half_group_q;
    matrix_target_q <= half_target_q;
    matrix_last_q   <= half_last_q;
    matrix_q[0]     <= row0_sum + row0_carry;
    matrix_q[1]     <= {1'b0, term0_q, 2'b0} + 37'(term2_q);
    matrix_q[2]     <= row2_sum + row2_carry;
    matrix_q[3]     <= {1'b0, term1_q, 2'b0} + 37'(term3_q);
  end

  // ===========================================================================
  // Canonical reduction
  // ===========================================================================

  // f = l + h * (2^24 - 1) is below 2^32, under 3p, so one of f, f - p and
  // f - 2p is canonical. The fold enters as the row {h, 0, ~h} and a
  // constant of -63, so every candidate takes a single carry-propagate add.

  localparam logic [33:0] FOLD_OFFSET        = 34'h3FFFFFFC1;
  localparam logic [33:0] FOLD_LESS_PRIME    = MINUS_PRIME + FOLD_OFFSET;
  localparam logic [33:0] FOLD_LESS_DOUBLE   = MINUS_DOUBLE + FOLD_OFFSET;

  logic        group_valid_q;
  logic [1:0]  group_index_q;
  logic [2:0]  group_target_q;
  logic        group_last_q;
  logic [30:0] group_word_q [4];
  logic [30:0] group_word [4];

  for (genvar row = 0; row < 4; row++) begin : gen_reduce
    logic [5:0]  high;
    logic [33:0] high_row;
    logic [33:0] folded_rows [3];
    logic [33:0] folded_sum;
    logic [33:0] folded_carry;
    logic [33:0] folded;
    logic [33:0] less_rows [3];
    logic [33:0] less_sum;
    logic [33:0] less_carry;
    logic [33:0] less_prime;
    logic [33:0] less_double_rows [3];
    logic [33:0] less_double_sum;
    logic [33:0] less_double_carry;
    logic [33:0] less_double;

    assign high     = matrix_q[row][36:31];
    assign high_row = {4'b0, high, 18'b0, ~high};

    assign folded_rows[0] = 34'(matrix_q[row][30:0]);
    assign folded_rows[1] = high_row;
    assign folded_rows[2] = FOLD_OFFSET;

    fst_csa_tree #(.ROWS(3), .WIDTH(34)) u_folded_tree (
      .rows  (folded_rows),
      .sum   (folded_sum),
      .carry (folded_carry)
    );

    assign less_rows[0] = 34'(matrix_q[row][30:0]);
    assign less_rows[1] = high_row;
    assign less_rows[2] = FOLD_LESS_PRIME;

    fst_csa_tree #(.ROWS(3), .WIDTH(34)) u_less_tree (
      .rows  (less_rows),
      .sum   (less_sum),
      .carry (less_carry)
    );

    assign less_double_rows[0] = 34'(matrix_q[row][30:0]);
    assign less_double_rows[1] = high_row;
    assign less_double_rows[2] = FOLD_LESS_DOUBLE;

    fst_csa_tree #(.ROWS(3), .WIDTH(34)) u_less_double_tree (
      .rows  (less_double_rows),
      .sum   (less_double_sum),
      .carry (less_double_carry)
    );

    assign folded      = folded_sum + folded_carry;
    assign less_prime  = less_sum + less_carry;
    assign less_double = less_double_sum + less_double_carry;

    logic unused_high_bits;
    assign unused_high_bits = ^{folded[33:31], less_prime[32:31], less_double[32:31]};

    always_comb begin
      if (!less_double[33]) begin
        group_word[row] = less_double[30:0];
      end else if (!less_prime[33]) begin
        group_word[row] = less_prime[30:0];
      end else begin
        group_word[row] = folded[30:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || flush) begin
      group_valid_q <= 1'b0;
    end else begin
      group_valid_q <= matrix_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    group_index_q  <= matrix_group_q;
    group_target_q <= matrix_target_q;
    group_last_q   <= matrix_last_q;
    group_word_q   <= group_word;
  end

  // ===========================================================================
  // Column sums and partial outputs
  // ===========================================================================

  // After group 2 the three stored groups pass one per cycle through the
  // merge adder and rotate, so that after three steps they hold y_g + s' in
  // their own places, ready when group 3 arrives four cycles after group 2.

  // Each stored group and the column sums load through clock gates of
  // their own, so that no register needs a hold multiplexer.

  logic        column_clock;
  logic [30:0] stored_q [3][4];
  logic [30:0] column_q [4];
  logic        merge_active_q;
  logic [1:0]  merge_count_q;

  fst_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (group_valid_q && group_index_q != 2'd3 && !merge_active_q),
    .test_enable (test_mode),
    .gated_clk   (column_clock)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n || flush) begin
      merge_active_q <= 1'b0;
      merge_count_q  <= 2'd0;
    end else if (group_valid_q && group_index_q == 2'd2) begin
      merge_active_q <= 1'b1;
      merge_count_q  <= 2'd0;
    end else if (merge_active_q) begin
      merge_active_q <= merge_count_q != 2'd2;
      merge_count_q  <= merge_count_q + 2'd1;
    end
  end

  // The column sums and the merge have adders of their own, so that no
  // operand select sits in front of either.

  // Group 0 starts the column sums by adding zero, so no select follows
  // the adder.

  logic [30:0] column_addend [4];
  logic [30:0] column_sum [4];
  logic [30:0] merge_result [4];

  for (genvar column = 0; column < 4; column++) begin : gen_merge
    assign column_addend[column] = (group_index_q == 2'd0) ? 31'b0 : column_q[column];
    assign column_sum[column]    = add_mod(group_word_q[column], column_addend[column]);
    assign merge_result[column]  = add_mod(stored_q[0][column], column_q[column]);
  end

  for (genvar group = 0; group < 3; group++) begin : gen_store
    logic store_clock;

    fst_clock_gate u_gate (
      .clk         (clk),
      .enable      ((group_valid_q && group_index_q == 2'(group)) || merge_active_q),
      .test_enable (test_mode),
      .gated_clk   (store_clock)
    );

    logic [30:0] group_q [4];

    always_ff @(posedge store_clock) begin
      if (merge_active_q) begin
        group_q <= (group == 2) ? merge_result : stored_q[(group + 1) % 3];
      end else begin
        group_q <= group_word_q;
      end
    end

    assign stored_q[group] = group_q;
  end

  always_ff @(posedge column_clock) begin
    column_q <= column_sum;
  end

  // ===========================================================================
  // Write-back
  // ===========================================================================

  for (genvar group = 0; group < 4; group++) begin : gen_output
    for (genvar column = 0; column < 4; column++) begin : gen_column
      if (group < 3) begin : gen_merged
        assign write_words[4*group+column] = 33'(stored_q[group][column]) + 33'(group_word_q[column]);
      end else begin : gen_last
        assign write_words[4*group+column] = 33'(column_q[column]) + {1'b0, group_word_q[column], 1'b0};
      end
    end
  end

  assign write_enable = group_valid_q && group_index_q == 2'd3;
  assign write_target = group_target_q;
  assign write_last   = group_last_q;

endmodule
