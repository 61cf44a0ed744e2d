// =============================================================================
// fst_csa_tree.sv
// Carry-save reduction of operand rows to two rows
// =============================================================================

module fst_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Every level turns each group of three rows into two. The caller sizes
  // WIDTH so that the exact total fits, which keeps the dropped carries zero.

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int IN_ROWS  = rows_at(level);
    localparam int GROUPS   = IN_ROWS / 3;
    localparam int PASSED   = IN_ROWS - 3 * GROUPS;
    localparam int OUT_ROWS = 2 * GROUPS + PASSED;

    logic [WIDTH-1:0] in_rows [IN_ROWS];
    logic [WIDTH-1:0] out_rows [OUT_ROWS];

    if (level == 0) begin : gen_first
      assign in_rows = rows;
    end else begin : gen_next
      assign in_rows = gen_level[level-1].out_rows;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;
      assign first    = in_rows[3*group];
      assign second   = in_rows[3*group+1];
      assign third    = in_rows[3*group+2];
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
      assign out_rows[2*group]   = first ^ second ^ third;
      assign out_rows[2*group+1] = {majority, 1'b0};
    end

    for (genvar row = 0; row < PASSED; row++) begin : gen_pass
      assign out_rows[2*GROUPS+row] = in_rows[3*GROUPS+row];
    end
  end

  if (LEVELS > 0) begin : gen_result
    assign sum   = gen_level[LEVELS-1].out_rows[0];
    assign carry = gen_level[LEVELS-1].out_rows[1];
  end else if (ROWS == 2) begin : gen_pair
    assign sum   = rows[0];
    assign carry = rows[1];
  end else begin : gen_single
    assign sum   = rows[0];
    assign carry = '0;
  end

endmodule
