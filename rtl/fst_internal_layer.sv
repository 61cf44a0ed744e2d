// =============================================================================
// fst_internal_layer.sv
// Partial-round internal matrix on sixteen lanes
// =============================================================================

module fst_internal_layer (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        flush,
  input  logic        test_mode,

  input  logic        in_valid,
  input  logic [1:0]  in_context,
  input  logic [32:0] in_word,

  output logic        read_valid,
  output logic [1:0]  read_context,
  input  logic [32:0] read_words [16],

  output logic        write_enable,
  output logic [1:0]  write_context,
  output logic [32:0] write_words [16]
);

  // Every lane adds d_i * x_i to the total of the state. Negative terms enter
  // as one's complements and x / 2^k as (x >> k) - 127 * 2^(24-k) * (x mod 2^k),
  // because 2^-24 = -127 mod p. Each lane folds its complement offsets into
  // one constant row.

  localparam longint unsigned PRIME = 64'h7F000001;

  localparam int KIND_MULTIPLE = 0;
  localparam int KIND_INVERSE  = 1;

  function automatic int lane_kind(int lane);
    case (lane)
      3, 6, 9, 10, 11, 12, 13, 14, 15: return KIND_INVERSE;
      default:                         return KIND_MULTIPLE;
    endcase
  endfunction

  function automatic int lane_amount(int lane);
    case (lane)
      0:       return 2;
      1:       return 1;
      2:       return 2;
      3:       return 1;
      4:       return 3;
      5:       return 4;
      6:       return 1;
      7:       return 3;
      8:       return 4;
      9:       return 8;
      10:      return 3;
      11:      return 24;
      12:      return 8;
      13:      return 3;
      14:      return 4;
      default: return 24;
    endcase
  endfunction

  function automatic bit lane_negative(int lane);
    case (lane)
      0, 6, 7, 8, 12, 13, 14, 15: return 1'b1;
      default:                    return 1'b0;
    endcase
  endfunction

  function automatic logic [30:0] lane_constant(int lane);
    longint offset;
    int     amount;
    amount = lane_amount(lane);
    offset = 0;
    if (lane_kind(lane) == KIND_INVERSE) begin
      if (lane_negative(lane)) begin
        offset = -((longint'(1) << (33 - amount)) - 1) - ((longint'(1) << 24) - 1);
      end else begin
        offset = -((longint'(1) << 31) - 1);
      end
    end else if (lane_negative(lane)) begin
      case (amount)
        2:       offset = -((longint'(1) << 34) - 1);
        3:       offset = -((longint'(1) << 34) - 1) - ((longint'(1) << 33) - 1);
        default: offset = -((longint'(1) << 35) - 1);
      endcase
    end
    offset = offset % longint'(PRIME);
    if (offset < 0) begin
      offset = offset + longint'(PRIME);
    end
    return offset[30:0];
  endfunction

  // ===========================================================================
  // Total of the state
  // ===========================================================================

  // The context is read once, in the cycle of the S-box output, and its
  // lanes are held for the diagonal terms of the next stage.

  logic [36:0] total_rows [16];
  logic [36:0] total_sum;
  logic [36:0] total_carry;

  assign read_valid   = in_valid;
  assign read_context = in_context;

  assign total_rows[0] = {4'b0, in_word};

  for (genvar lane = 1; lane < 16; lane++) begin : gen_total_rows
    assign total_rows[lane] = {4'b0, read_words[lane]};
  end

  fst_csa_tree #(.ROWS(16), .WIDTH(37)) u_total_tree (
    .rows  (total_rows),
    .sum   (total_sum),
    .carry (total_carry)
  );

  logic        total_valid_q;
  logic [1:0]  total_context_q;
  logic [36:0] total_sum_q;
  logic [36:0] total_carry_q;
  logic [32:0] cube_q;
  logic [32:0] word_q [16];
  logic        word_clock;

  fst_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_mode),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n || flush) begin
      total_valid_q <= 1'b0;
    end else begin
      total_valid_q <= in_valid;
    end
  end

  always_ff @(posedge word_clock) begin
    total_context_q <= in_context;
    total_sum_q     <= total_sum;
    total_carry_q   <= total_carry;
    cube_q          <= in_word;
    for (int lane = 1; lane < 16; lane++) begin
      word_q[lane] <= read_words[lane];
    end
  end

  // ===========================================================================
  // Diagonal terms
  // ===========================================================================

  logic        lane_valid_q;
  logic [1:0]  lane_context_q;
  logic        lane_clock;
  logic [37:0] lane_sum_q [16];
  logic [37:0] lane_carry_q [16];

  fst_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (total_valid_q),
    .test_enable (test_mode),
    .gated_clk   (lane_clock)
  );

  for (genvar lane = 0; lane < 16; lane++) begin : gen_lane
    localparam int  KIND     = lane_kind(lane);
    localparam int  AMOUNT   = lane_amount(lane);
    localparam bit  NEGATIVE = lane_negative(lane);

    logic [32:0] x;
    logic [37:0] rows [6];
    logic [37:0] lane_sum;
    logic [37:0] lane_carry;

    if (lane == 0) begin : gen_cube
      assign x = cube_q;
    end else begin : gen_state
      assign x = word_q[lane];
    end

    assign rows[0] = {1'b0, total_sum_q};
    assign rows[1] = {7'b0, lane_constant(lane)};
    assign rows[5] = {1'b0, total_carry_q};

    if (KIND == KIND_INVERSE) begin : gen_inverse
      logic [AMOUNT-1:0] low;
      assign low = x[AMOUNT-1:0];
      if (NEGATIVE) begin : gen_negative
        logic [32-AMOUNT:0] high_inverted;
        logic [23:0]        low_scaled;
        logic [23:0]        low_inverted;
        assign high_inverted = ~x[32:AMOUNT];
        assign low_scaled    = 24'(low) << (24 - AMOUNT);
        assign low_inverted  = ~low_scaled;
        assign rows[2] = 38'(high_inverted);
        assign rows[3] = 38'({low, {(31 - AMOUNT){1'b0}}});
        assign rows[4] = 38'(low_inverted);
      end else begin : gen_positive
        assign rows[2] = 38'(x[32:AMOUNT]);
        assign rows[3] = 38'(24'(low) << (24 - AMOUNT));
        assign rows[4] = 38'({~low, {(31 - AMOUNT){1'b1}}});
      end
    end else begin : gen_multiple
      if (NEGATIVE) begin : gen_negative
        if (AMOUNT == 2) begin : gen_two
          logic [33:0] double_inverted;
          assign double_inverted = ~{x, 1'b0};
          assign rows[2] = 38'(double_inverted);
          assign rows[3] = '0;
        end else if (AMOUNT == 3) begin : gen_three
          logic [33:0] double_inverted;
          logic [32:0] single_inverted;
          assign double_inverted = ~{x, 1'b0};
          assign single_inverted = ~x;
          assign rows[2] = 38'(double_inverted);
          assign rows[3] = 38'(single_inverted);
        end else begin : gen_four
          logic [34:0] quadruple_inverted;
          assign quadruple_inverted = ~{x, 2'b0};
          assign rows[2] = 38'(quadruple_inverted);
          assign rows[3] = '0;
        end
      end else begin : gen_positive
        if (AMOUNT == 1) begin : gen_one
          assign rows[2] = 38'(x);
          assign rows[3] = '0;
        end else if (AMOUNT == 2) begin : gen_two
          assign rows[2] = 38'({x, 1'b0});
          assign rows[3] = '0;
        end else if (AMOUNT == 3) begin : gen_three
          assign rows[2] = 38'({x, 1'b0});
          assign rows[3] = 38'(x);
        end else begin : gen_four
          assign rows[2] = 38'({x, 2'b0});
          assign rows[3] = '0;
        end
      end
      assign rows[4] = '0;
    end

    fst_csa_tree #(.ROWS(6), .WIDTH(38)) u_lane_tree (
      .rows  (rows),
      .sum   (lane_sum),
      .carry (lane_carry)
    );

    always_ff @(posedge lane_clock) begin
      lane_sum_q[lane]   <= lane_sum;
      lane_carry_q[lane] <= lane_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || flush) begin
      lane_valid_q <= 1'b0;
    end else begin
      lane_valid_q <= total_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    lane_context_q <= total_context_q;
  end

  // ===========================================================================
  // Lane sums
  // ===========================================================================

  logic        value_valid_q;
  logic [1:0]  value_context_q;
  logic        value_clock;
  logic [37:0] lane_value_q [16];

  fst_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (lane_valid_q),
    .test_enable (test_mode),
    .gated_clk   (value_clock)
  );

  always_ff @(posedge value_clock) begin
    for (int lane = 0; lane < 16; lane++) begin
      lane_value_q[lane] <= lane_sum_q[lane] + lane_carry_q[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || flush) begin
      value_valid_q <= 1'b0;
    end else begin
      value_valid_q <= lane_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    value_context_q <= lane_context_q;
  end

  // ===========================================================================
  // Fold to 32 bits
  // ===========================================================================

  // v = h * 2^31 + l folds to l + h * (2^24 - 1), below 2^32 for h < 128.
  // The fold enters as the row {h, 0, ~h} and a constant of -127, so it
  // takes a single carry-propagate add.

  localparam logic [32:0] FOLD_OFFSET = 33'h1FFFFFF81;

  for (genvar lane = 0; lane < 16; lane++) begin : gen_fold
    logic [6:0]  high;
    logic [32:0] fold_rows [3];
    logic [32:0] fold_sum;
    logic [32:0] fold_carry;

    assign high         = lane_value_q[lane][37:31];
    assign fold_rows[0] = 33'(lane_value_q[lane][30:0]);
    assign fold_rows[1] = {2'b0, high, 17'b0, ~high};
    assign fold_rows[2] = FOLD_OFFSET;

    fst_csa_tree #(.ROWS(3), .WIDTH(33)) u_fold_tree (
      .rows  (fold_rows),
      .sum   (fold_sum),
      .carry (fold_carry)
    );

    assign write_words[lane] = fold_sum + fold_carry;
  end

  assign write_enable  = value_valid_q;
  assign write_context = value_context_q;

endmodule
