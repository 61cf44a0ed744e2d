// =============================================================================
// lcu_han_carlson.v  Han-Carlson carry lookahead for Yosys $lcu
// =============================================================================

// Odd bits form a Kogge-Stone tree, and each even bit takes its carry from
// the odd bit below it in one last level. The tree has about half the cells
// of a full Kogge-Stone tree for one more level of delay.

(* techmap_celltype = "$lcu" *)
module _80_lcu_han_carlson (P, G, CI, CO);
  parameter WIDTH = 2;

  (* force_downto *)
  input [WIDTH-1:0] P, G;
  input CI;

  (* force_downto *)
  output [WIDTH-1:0] CO;

  integer i, j;
  (* force_downto *)
  reg [WIDTH-1:0] p, g;

  wire [1023:0] _TECHMAP_DO_ = "proc; opt -fast";

  always @* begin
    p = P;
    g = G;
    g[0] = g[0] | (p[0] & CI);

    // Odd bits join the even bit below
    for (j = WIDTH - 1; j >= 1; j = j - 1) begin
      if (j % 2 == 1) begin
        g[j] = g[j] | p[j] & g[j - 1];
        p[j] = p[j] & p[j - 1];
      end
    end

    // Kogge-Stone over the odd bits
    for (i = 1; i < $clog2(WIDTH); i = i + 1) begin
      for (j = WIDTH - 1; j >= 2**i + 1; j = j - 1) begin
        if (j % 2 == 1) begin
          g[j] = g[j] | p[j] & g[j - 2**i];
          p[j] = p[j] & p[j - 2**i];
        end
      end
    end

    // Even bits
    for (j = WIDTH - 1; j >= 2; j = j - 1) begin
      if (j % 2 == 0) begin
        g[j] = g[j] | p[j] & g[j - 1];
      end
    end
  end

  assign CO = g;
endmodule
