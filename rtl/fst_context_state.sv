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

  input  logic [3:0]  word_context_select,
  input  logic [15:0] word_lane_select,
  output logic [32:0] word,

  input  logic [3:0]  base_lane,
  output logic [32:0] base_word,

  input  logic [15:0] shared_select,
  output logic [32:0] shared_words [16]
);

  // Target 0 to 3 selects a context, target 4 the base state, which holds the
  // external layer of the scaled job state.

  // ===========================================================================
  // Banks
  // ===========================================================================

  // The write data is registered ahead of the banks, so the banks load one
  // cycle after write_enable and the wide store fanout starts at a flop.

  logic        write_clock;
  logic        write_enable_q;
  logic [2:0]  write_target_q;
  logic [32:0] write_words_q [16];

  fst_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_mode),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge clk) begin
    write_enable_q <= write_enable;
  end

  always_ff @(posedge write_clock) begin
    write_target_q <= write_target;
    write_words_q  <= write_words;
  end

  logic [32:0] context_words [4][16];
  logic [32:0] base_q [16];

  for (genvar bank = 0; bank < 4; bank++) begin : gen_context
    logic        bank_clock;
    logic [32:0] bank_q [16];

    fst_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable_q && write_target_q == 3'(bank)),
      .test_enable (test_mode),
      .gated_clk   (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      bank_q <= write_words_q;
    end

    assign context_words[bank] = bank_q;
  end

  logic base_clock;

  fst_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (write_enable_q && write_target_q == 3'd4),
    .test_enable (test_mode),
    .gated_clk   (base_clock)
  );

  always_ff @(posedge base_clock) begin
    base_q <= write_words_q;
  end

  // ===========================================================================
  // Read ports
  // ===========================================================================

  // Lane 0 has a port of its own, so a lane-0 issue can meet an internal
  // layer read of another context. Every other issue uses the shared port.
  // The selects arrive one-hot from registers and the ports are AND-OR
  // trees, to keep the select decode out of the issue path.

  logic [32:0] lane_zero_word;

  always_comb begin
    lane_zero_word = '0;
    for (int bank = 0; bank < 4; bank++) begin
      lane_zero_word = lane_zero_word | (context_words[bank][0] & {33{word_context_select[bank]}});
    end
  end

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      shared_words[lane] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        shared_words[lane] = shared_words[lane] | (context_words[bank][lane] & {33{shared_select[4*(lane/4)+bank]}});
      end
    end
  end

  always_comb begin
    word = lane_zero_word & {33{word_lane_select[0]}};
    for (int lane = 1; lane < 16; lane++) begin
      word = word | (shared_words[lane] & {33{word_lane_select[lane]}});
    end
  end

  assign base_word = base_q[base_lane];

endmodule
