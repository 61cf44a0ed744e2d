// =============================================================================
// fst_tile.sv
// Poseidon2 tile with four interleaved contexts
// =============================================================================

module fst_tile (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        chain_in_job_valid,
  input  logic [2:0]  chain_in_job_kind,
  input  logic [31:0] chain_in_job_data,
  input  logic        chain_in_result_valid,
  input  logic        chain_in_result_found,
  input  logic [31:0] chain_in_result_data,

  output logic        chain_out_job_valid,
  output logic [2:0]  chain_out_job_kind,
  output logic [31:0] chain_out_job_data,
  output logic        chain_out_result_valid,
  output logic        chain_out_result_found,
  output logic [31:0] chain_out_result_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Scan chains are stitched after synthesis, so the scan ports are placeholders.
  logic unused_scan;
  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out    = 4'b0;

  // ===========================================================================
  // Control
  // ===========================================================================

  logic        flush;
  logic        grinding;
  logic        start_load;
  logic [31:0] start_value;
  logic [4:0]  step;
  logic [4:0]  difficulty;
  logic [7:0]  constant_index;
  logic [3:0]  base_lane;
  logic [3:0]  coefficient;
  logic        advance;
  logic        issue_load;
  logic        issue_read;
  logic        issue_scale;
  logic        issue_output;
  logic [1:0]  issue_context;
  logic [3:0]  issue_lane;
  logic [3:0]  issue_context_select;
  logic [15:0] issue_lane_select;
  logic [15:0] shared_select;
  logic [31:0] scale_value;
  logic        cube_external;
  logic        cube_internal;
  logic        cube_start;
  logic        cube_step;
  logic [2:0]  cube_target;
  logic [3:0]  cube_lane;
  logic        cube_last;

  fst_tile_control u_control (
    .clk                  (core_clk),
    .core_rst_n           (core_rst_n),
    .test_mode            (test_mode),
    .chain_in_job_valid   (chain_in_job_valid),
    .chain_in_job_kind    (chain_in_job_kind),
    .chain_in_job_data    (chain_in_job_data),
    .flush                (flush),
    .grinding_q           (grinding),
    .start_load           (start_load),
    .start_value          (start_value),
    .step_q               (step),
    .difficulty_q         (difficulty),
    .constant_index       (constant_index),
    .base_lane            (base_lane),
    .coefficient          (coefficient),
    .advance              (advance),
    .issue_load           (issue_load),
    .issue_read           (issue_read),
    .issue_scale          (issue_scale),
    .issue_output         (issue_output),
    .issue_context        (issue_context),
    .issue_lane           (issue_lane),
    .issue_context_select (issue_context_select),
    .issue_lane_select    (issue_lane_select),
    .shared_select        (shared_select),
    .scale_value          (scale_value),
    .cube_external        (cube_external),
    .cube_internal        (cube_internal),
    .cube_start           (cube_start),
    .cube_step            (cube_step),
    .cube_target          (cube_target),
    .cube_lane            (cube_lane),
    .cube_last            (cube_last)
  );

  // ===========================================================================
  // Context state
  // ===========================================================================

  logic        state_write_enable;
  logic [2:0]  state_write_target;
  logic [32:0] state_write_words [16];
  logic [32:0] issue_word;
  logic [32:0] base_word;
  logic        lane_read;
  logic [1:0]  lane_context;
  logic [32:0] shared_words [16];

  fst_context_state u_state (
    .clk                 (core_clk),
    .test_mode           (test_mode),
    .write_enable        (state_write_enable),
    .write_target        (state_write_target),
    .write_words         (state_write_words),
    .word_context_select (issue_context_select),
    .word_lane_select    (issue_lane_select),
    .word                (issue_word),
    .base_lane           (base_lane),
    .base_word           (base_word),
    .shared_select       (shared_select),
    .shared_words        (shared_words)
  );

  // ===========================================================================
  // Round constants and load path
  // ===========================================================================

  logic [30:0] round_constant;
  logic [30:0] issue_constant_q;
  logic [32:0] scaled_nonce;
  logic [33:0] load_sum;
  logic [33:0] load_carry;

  fst_round_constant_table u_constants (
    .clk        (core_clk),
    .index      (constant_index),
    .constant_q (round_constant)
  );

  always_ff @(posedge core_clk) begin
    issue_constant_q <= round_constant;
  end

  fst_load_path u_load (
    .clk            (core_clk),
    .base_word      (base_word),
    .coefficient    (coefficient),
    .scaled_nonce   (scaled_nonce),
    .round_constant (round_constant),
    .value_sum      (load_sum),
    .value_carry    (load_carry)
  );

  // ===========================================================================
  // Issue and S-box
  // ===========================================================================

  // The operands are selected ahead of one shared adder, so the load path
  // and the context read each pass a single carry-propagate add.

  logic [33:0] issue_first;
  logic [33:0] issue_second;
  logic [33:0] issue_value;
  logic [32:0] cube;

  always_comb begin
    if (issue_load) begin
      issue_first  = load_sum;
      issue_second = load_carry;
    end else if (issue_scale) begin
      issue_first  = 34'(scale_value);
      issue_second = '0;
    end else begin
      issue_first  = 34'(issue_word);
      issue_second = 34'(issue_constant_q);
    end
  end

  assign issue_value = issue_first + issue_second;

  fst_sbox u_sbox (
    .clk   (core_clk),
    .value (issue_value),
    .scale (issue_scale),
    .cube  (cube)
  );

  // ===========================================================================
  // Linear layers
  // ===========================================================================

  logic        external_write;
  logic [2:0]  external_target;
  logic        external_last;
  logic [32:0] external_words [16];
  logic        internal_write;
  logic [1:0]  internal_context;
  logic [32:0] internal_words [16];

  fst_external_layer u_external (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .flush         (flush),
    .test_mode     (test_mode),
    .in_valid      (cube_external),
    .in_lane       (cube_lane),
    .in_target     (cube_target),
    .in_last       (cube_last),
    .in_word       (cube),
    .write_enable  (external_write),
    .write_target  (external_target),
    .write_last    (external_last),
    .write_words   (external_words)
  );

  fst_internal_layer u_internal (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .flush         (flush),
    .test_mode     (test_mode),
    .in_valid      (cube_internal),
    .in_context    (cube_target[1:0]),
    .in_word       (cube),
    .read_valid    (lane_read),
    .read_context  (lane_context),
    .read_words    (shared_words),
    .write_enable  (internal_write),
    .write_context (internal_context),
    .write_words   (internal_words)
  );

  assign state_write_enable = external_write || internal_write;
  assign state_write_target = external_write ? external_target : {1'b0, internal_context};
  assign state_write_words  = external_write ? external_words : internal_words;

  // ===========================================================================
  // Nonce and test
  // ===========================================================================

  logic        own_valid;
  logic        own_permutation;
  logic        own_found;
  logic [31:0] own_data;

  fst_nonce_test u_nonce (
    .clk               (core_clk),
    .core_rst_n        (core_rst_n),
    .flush             (flush),
    .start_load        (start_load),
    .start_value       (start_value),
    .step              (step),
    .difficulty        (difficulty),
    .scaled_start_load (cube_start),
    .scaled_step_load  (cube_step),
    .cube              (cube),
    .advance           (advance),
    .scaled_nonce      (scaled_nonce),
    .slot_valid        (external_write && external_last && !external_target[2] && grinding),
    .slot_word         (external_words[7]),
    .output_valid      (issue_output),
    .output_word       (issue_word),
    .own_valid         (own_valid),
    .own_permutation   (own_permutation),
    .own_found         (own_found),
    .own_data          (own_data)
  );

  // ===========================================================================
  // Chain ports
  // ===========================================================================

  fst_chain_port u_chain (
    .clk                    (core_clk),
    .core_rst_n             (core_rst_n),
    .chain_in_job_valid     (chain_in_job_valid),
    .chain_in_job_kind      (chain_in_job_kind),
    .chain_in_job_data      (chain_in_job_data),
    .chain_in_result_valid  (chain_in_result_valid),
    .chain_in_result_found  (chain_in_result_found),
    .chain_in_result_data   (chain_in_result_data),
    .own_valid              (own_valid && !flush),
    .own_permutation        (own_permutation),
    .own_found              (own_found),
    .own_data               (own_data),
    .chain_out_job_valid    (chain_out_job_valid),
    .chain_out_job_kind     (chain_out_job_kind),
    .chain_out_job_data     (chain_out_job_data),
    .chain_out_result_valid (chain_out_result_valid),
    .chain_out_result_found (chain_out_result_found),
    .chain_out_result_data  (chain_out_result_data)
  );

  // ===========================================================================
  // Context read hazard
  // ===========================================================================

  // A word issued to the S-box stays pending until its context is written
  // back. The schedule must never read a pending word again, neither for
  // the next issue nor as an input of the internal layer.

  // The store registers its write data, so a bank changes one cycle after
  // state_write_enable.

  logic [3:0][15:0] pending_q;
  logic             stored_enable_q;
  logic [2:0]       stored_target_q;

  always_ff @(posedge core_clk) begin
    stored_enable_q <= state_write_enable;
    stored_target_q <= state_write_target;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || flush) begin
      pending_q <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (stored_enable_q && stored_target_q == 3'(bank)) begin
          pending_q[bank] <= 16'b0;
        end
      end
      if (issue_read && !issue_output) begin
        pending_q[issue_context][issue_lane] <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // Before the tile's first reset its registers hold whatever they started
  // with: the sign-off's gate-level runs start the top from random values
  // and from all ones, and the top's reset pipeline reaches the tiles some
  // cycles after the port. The checks below are armed at the first clock
  // edge that sees core_rst_n low, once the synchronous reset has acted.
  bit checks_armed = 1'b0;
  initial begin
    @(posedge core_clk iff !core_rst_n);
    checks_armed = 1'b1;
  end

  issue_read_not_pending: assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !checks_armed)
    !(issue_read && pending_q[issue_context][issue_lane])
  );

  internal_read_not_pending: assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !checks_armed)
    !(lane_read && (pending_q[lane_context] & 16'hFFFE) != 16'b0)
  );

  shared_port_free: assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !checks_armed)
    !(lane_read && issue_read && issue_lane != 4'd0)
  );
`endif

endmodule
