// =============================================================================
// fst_round_constant_table.sv
// Round constants in the scaled word form
// =============================================================================

module fst_round_constant_table
  import fst_round_constants::*;
(
  input  logic        clk,
  input  logic [7:0]  index,
  output logic [30:0] constant_q
);

  // Entries 0 to 127 are the full rounds (16 per round), 128 to 147 the
  // partial rounds. Each is stored as rc * 2^48 mod p, the form of the state.

  localparam longint unsigned PRIME = 64'h7F000001;
  localparam longint unsigned SCALE = 64'h07FDFBF8;

  function automatic logic [30:0] scaled(logic [30:0] constant);
    return 31'((longint'(constant) * SCALE) % PRIME);
  endfunction

  function automatic logic [30:0] entry(int position);
    if (position < 128) begin
      return scaled(RC_FULL[position / 16][position % 16]);
    end else if (position < 148) begin
      return scaled(RC_PARTIAL[position - 128]);
    end else begin
      return '0;
    end
  endfunction

  logic [30:0] table_entry [256];

  for (genvar position = 0; position < 256; position++) begin : gen_entry
    assign table_entry[position] = entry(position);
  end

  always_ff @(posedge clk) begin
    constant_q <= table_entry[index];
  end

endmodule
