// =============================================================================
// fst_context_state.sv
// Four permutation contexts and the job's base state
// =============================================================================

module fst_context_state (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        write_enable,
  input  logic [2:0]  write_target,
  input  logic [32:0] write_words [16],

  input  logic [1:0]  word_context,
  input  logic [3:0]  word_lane,
  output logic [32:0] word,

  input  logic [3:0]  base_lane,
  output logic [32:0] base_word,

  input  logic [1:0]  shared_context,
  output logic [32:0] shared_words [16]
);

  // Target 0 to 3 selects a context, target 4 the base state, which holds the
  // external layer of the scaled job state.

  // ===========================================================================
  // Banks
  // ===========================================================================

  logic [32:0] context_words [4][16];
  logic [32:0] base_q [16];

  for (genvar bank = 0; bank < 4; bank++) begin : gen_context
    logic        bank_clock;
    logic [32:0] bank_q [16];

    fst_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && write_target == 3'(bank)),
      .test_enable (test_mode),
      .gated_clk   (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      bank_q <= write_words;
    end

    assign context_words[bank] = bank_q;
  end

  logic base_clock;

  fst_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (write_enable && write_target == 3'd4),
    .test_enable (test_mode),
    .gated_clk   (base_clock)
  );

  always_ff @(posedge base_clock) begin
    base_q <= write_words;
  end

  // ===========================================================================
  // Read ports
  // ===========================================================================

  // Lane 0 has a port of its own, so a lane-0 issue can meet an internal
  // layer read of another context. Every other issue uses the shared port.

  assign shared_words = context_words[shared_context];
  assign word         = (word_lane == 4'd0) ? context_words[word_context][0] : shared_words[word_lane];
  assign base_word    = base_q[base_lane];

endmodule
