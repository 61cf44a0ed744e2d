// =============================================================================
// fst_query_sampler.sv
// Query index rejection sampling
// =============================================================================

module fst_query_sampler (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_enable,

  input  logic        setup,
  input  logic [4:0]  log_size,
  input  logic        word_valid,
  input  logic [30:0] word,
  output logic        accepted,
  output logic        rejected,
  output logic        idle,

  output logic        qry_valid,
  output logic [31:0] qry_index,
  input  logic        qry_ready
);

  // Largest multiple of 2^k below p, for k from 1 to 30, is (p - 1) with its
  // low k bits cleared.
  localparam logic [30:0] MODULUS_MINUS_ONE = 31'h7F00_0000;

  logic [29:0] mask_q;
  logic [30:0] threshold_q;
  logic [29:0] mask;
  logic        test_valid_q;
  logic        test_valid_next;
  logic        test_pass_q;
  logic [29:0] test_index_q;
  logic        index_load;
  logic        valid_q;
  logic        valid_next;
  logic [31:0] index_q;
  logic        accepted_q;
  logic        rejected_q;
  logic        idle_q;

  // Domain mask
  always_comb begin
    for (int b = 0; b < 30; b++) begin
      mask[b] = 5'(b) < log_size;
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      mask_q      <= mask;
      threshold_q <= MODULUS_MINUS_ONE & ~{1'b0, mask};
    end
  end

  // Threshold compare
  // The sequencer sends the next word only after the verdict on the last one,
  // so the test stage is free whenever a word arrives.
  always_ff @(posedge clk) begin
    if (word_valid) begin
      test_pass_q  <= word < threshold_q;
      test_index_q <= word[29:0] & mask_q;
    end
  end

  // Index register
  assign index_load = test_valid_q & test_pass_q & ~valid_q;

  always_comb begin
    test_valid_next = test_valid_q;
    if (word_valid) begin
      test_valid_next = 1'b1;
    end else if (index_load || (test_valid_q && !test_pass_q)) begin
      test_valid_next = 1'b0;
    end
  end

  assign valid_next = (valid_q & ~qry_ready) | index_load;

  // The idle flag is registered from the next state, which keeps the
  // sequencer's view of it free of logic at no cost in cycles.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      test_valid_q <= 1'b0;
      valid_q      <= 1'b0;
      accepted_q   <= 1'b0;
      rejected_q   <= 1'b0;
      idle_q       <= 1'b1;
    end else begin
      test_valid_q <= test_valid_next;
      valid_q      <= valid_next;
      accepted_q   <= index_load;
      rejected_q   <= test_valid_q & ~test_pass_q;
      idle_q       <= ~test_valid_next & ~valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (index_load) begin
      index_q <= {2'b00, test_index_q};
    end
  end

  assign accepted  = accepted_q;
  assign rejected  = rejected_q;
  assign idle      = idle_q;
  assign qry_valid = valid_q & port_enable;
  assign qry_index = index_q;

endmodule
