// =============================================================================
// monal_fst.sv
// MONAL-FST top: transcript engine and tile array
// =============================================================================

module monal_fst #(
  parameter int TILES = 16
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         cmt_valid,
  input  logic [247:0] cmt_data,
  output logic         cmt_ready,

  input  logic         cmd_valid,
  input  logic [15:0]  cmd_data,
  output logic         cmd_ready,

  output logic         chl_valid,
  output logic [123:0] chl_data,
  input  logic         chl_ready,

  output logic         qry_valid,
  output logic [31:0]  qry_index,
  input  logic         qry_ready,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  localparam int ROW = TILES / 2;

  // ===========================================================================
  // Clock and reset
  // ===========================================================================

  logic             core_reset_n;
  logic             core_port_enable_west;
  logic             core_port_enable_east;
  logic             cfg_reset_n;
  logic             cfg_port_enable;
  logic [TILES-1:0] tile_reset_n;
  logic             gate_force;
  logic             tiles_ready;

  fst_reset_control #(
    .TILES (TILES)
  ) u_reset_control (
    .core_clk              (core_clk),
    .cfg_clk               (cfg_clk),
    .core_rst_n            (core_rst_n),
    .cfg_rst_n             (cfg_rst_n),
    .test_mode             (test_mode),
    .core_reset_n          (core_reset_n),
    .core_port_enable_west (core_port_enable_west),
    .core_port_enable_east (core_port_enable_east),
    .cfg_reset_n           (cfg_reset_n),
    .cfg_port_enable       (cfg_port_enable),
    .tile_reset_n          (tile_reset_n),
    .gate_force            (gate_force),
    .tiles_ready           (tiles_ready)
  );

  // ===========================================================================
  // Register port
  // ===========================================================================

  logic        busy;
  logic        grinding;
  logic        grind_start_exhausted;
  logic        grind_exhausted;
  logic        nonce_found;
  logic        error_illegal_command;
  logic        error_query_range;
  logic [30:0] winning_nonce;
  logic [31:0] grind_start;

  fst_register_port #(
    .TILES (TILES)
  ) u_register_port (
    .cfg_clk               (cfg_clk),
    .cfg_reset_n           (cfg_reset_n),
    .cfg_port_enable       (cfg_port_enable),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .busy                  (busy),
    .grinding              (grinding),
    .grind_found           (nonce_found),
    .grind_exhausted       (grind_exhausted | grind_start_exhausted),
    .error_illegal_command (error_illegal_command),
    .error_query_range     (error_query_range),
    .grind_nonce           (winning_nonce),
    .grind_start           (grind_start)
  );

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  logic [30:0] sample_word;
  logic        challenge_word_valid;
  logic        challenge_credit;
  logic        query_word_valid;
  logic        query_idle;
  logic        query_setup;
  logic [4:0]  query_log_size;
  logic        query_accepted;
  logic        query_rejected;
  logic        job_valid;
  logic [2:0]  job_kind;
  logic [31:0] job_data;
  logic        job_both_rows;
  logic [1:0]  clock_request;
  logic        grind_begin;
  logic [31:0] grind_start_nonce;
  logic        grind_done;
  logic        grind_found;

  logic        row_a_end_job_valid;
  logic [2:0]  row_a_end_job_kind;
  logic        row_a_end_result_valid;
  logic        row_a_end_result_found;
  logic [30:0] row_a_end_result_data;
  logic        row_b_end_job_valid;
  logic [2:0]  row_b_end_job_kind;
  logic        row_b_end_result_valid;
  logic        row_b_end_result_found;
  logic [30:0] row_b_end_result_data;

  fst_sequencer #(
    .TILES (TILES)
  ) u_sequencer (
    .clk                   (core_clk),
    .reset_n               (core_reset_n),
    .port_enable           (core_port_enable_west),
    .cmd_valid             (cmd_valid),
    .cmd_data              (cmd_data),
    .cmd_ready             (cmd_ready),
    .cmt_valid             (cmt_valid),
    .cmt_data              (cmt_data),
    .cmt_ready             (cmt_ready),
    .sample_word           (sample_word),
    .challenge_word_valid  (challenge_word_valid),
    .challenge_credit      (challenge_credit),
    .query_word_valid      (query_word_valid),
    .query_idle            (query_idle),
    .query_setup           (query_setup),
    .query_log_size        (query_log_size),
    .query_accepted        (query_accepted),
    .query_rejected        (query_rejected),
    .job_valid             (job_valid),
    .job_kind              (job_kind),
    .job_data              (job_data),
    .job_both_rows         (job_both_rows),
    .result_valid          (row_a_end_result_valid),
    .result_data           (row_a_end_result_data),
    .clock_request         (clock_request),
    .tiles_ready           (tiles_ready),
    .grind_start           (grind_start),
    .grind_begin           (grind_begin),
    .grind_start_nonce     (grind_start_nonce),
    .grind_done            (grind_done),
    .grind_found           (grind_found),
    .grind_nonce           (winning_nonce),
    .busy                  (busy),
    .grinding              (grinding),
    .grind_start_exhausted (grind_start_exhausted),
    .error_illegal_command (error_illegal_command),
    .error_query_range     (error_query_range)
  );

  // ===========================================================================
  // Challenge and query outputs
  // ===========================================================================

  fst_challenge_packer u_challenge_packer (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .port_enable (core_port_enable_east),
    .word_valid  (challenge_word_valid),
    .word        (sample_word),
    .credit      (challenge_credit),
    .chl_valid   (chl_valid),
    .chl_data    (chl_data),
    .chl_ready   (chl_ready)
  );

  fst_query_sampler u_query_sampler (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .port_enable (core_port_enable_east),
    .setup       (query_setup),
    .log_size    (query_log_size),
    .word_valid  (query_word_valid),
    .word        (sample_word),
    .accepted    (query_accepted),
    .rejected    (query_rejected),
    .idle        (query_idle),
    .qry_valid   (qry_valid),
    .qry_index   (qry_index),
    .qry_ready   (qry_ready)
  );

  // ===========================================================================
  // Dispatch
  // ===========================================================================

  logic        row_a_job_valid;
  logic [2:0]  row_a_job_kind;
  logic [31:0] row_a_job_data;
  logic        row_b_job_valid;
  logic [2:0]  row_b_job_kind;
  logic [31:0] row_b_job_data;
  logic [1:0]  row_enable;

  fst_dispatch #(
    .TILES (TILES)
  ) u_dispatch (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .job_valid              (job_valid),
    .job_kind               (job_kind),
    .job_data               (job_data),
    .job_both_rows          (job_both_rows),
    .clock_request          (clock_request),
    .grind_begin            (grind_begin),
    .grind_start_nonce      (grind_start_nonce),
    .grind_done             (grind_done),
    .grind_found            (grind_found),
    .grind_exhausted        (grind_exhausted),
    .nonce_found            (nonce_found),
    .winning_nonce          (winning_nonce),
    .row_a_job_valid        (row_a_job_valid),
    .row_a_job_kind         (row_a_job_kind),
    .row_a_job_data         (row_a_job_data),
    .row_b_job_valid        (row_b_job_valid),
    .row_b_job_kind         (row_b_job_kind),
    .row_b_job_data         (row_b_job_data),
    .row_a_end_job_valid    (row_a_end_job_valid),
    .row_a_end_job_kind     (row_a_end_job_kind),
    .row_a_end_result_valid (row_a_end_result_valid),
    .row_a_end_result_found (row_a_end_result_found),
    .row_a_end_result_data  (row_a_end_result_data),
    .row_b_end_job_valid    (row_b_end_job_valid),
    .row_b_end_job_kind     (row_b_end_job_kind),
    .row_b_end_result_valid (row_b_end_result_valid),
    .row_b_end_result_found (row_b_end_result_found),
    .row_b_end_result_data  (row_b_end_result_data),
    .row_enable             (row_enable)
  );

  // ===========================================================================
  // Tile array
  // ===========================================================================

  logic        tile_job_valid    [TILES];
  logic [2:0]  tile_job_kind     [TILES];
  logic [31:0] tile_job_data     [TILES];
  logic        tile_result_valid [TILES];
  logic        tile_result_found [TILES];
  logic [31:0] tile_result_data  [TILES];
  logic [3:0]  tile_scan_out     [TILES];
  logic        gate_enable       [TILES];

  for (genvar i = 0; i < TILES; i++) begin : gen_tile
    localparam int RowIndex = i / ROW;
    localparam bit RowHead  = (i % ROW) == 0;

    logic        in_job_valid;
    logic [2:0]  in_job_kind;
    logic [31:0] in_job_data;
    logic        in_result_valid;
    logic        in_result_found;
    logic [31:0] in_result_data;
    logic [3:0]  in_scan;
    logic        enable_in;
    logic        gate_enable_q;
    logic        tile_clk;

    // Job inputs
    if (RowHead && RowIndex == 0) begin : gen_head_a
      assign in_job_valid = row_a_job_valid;
      assign in_job_kind  = row_a_job_kind;
      assign in_job_data  = row_a_job_data;
    end else if (RowHead) begin : gen_head_b
      assign in_job_valid = row_b_job_valid;
      assign in_job_kind  = row_b_job_kind;
      assign in_job_data  = row_b_job_data;
    end else begin : gen_link
      assign in_job_valid = tile_job_valid[i-1];
      assign in_job_kind  = tile_job_kind[i-1];
      assign in_job_data  = tile_job_data[i-1];
    end

    // Results, scan and gate enable from the west
    if (RowHead) begin : gen_row_start
      assign in_result_valid = 1'b0;
      assign in_result_found = 1'b0;
      assign in_result_data  = '0;
      assign in_scan         = scan_in[4*RowIndex +: 4];
      assign enable_in       = row_enable[RowIndex];
    end else begin : gen_row_follow
      assign in_result_valid = tile_result_valid[i-1];
      assign in_result_found = tile_result_found[i-1];
      assign in_result_data  = tile_result_data[i-1];
      assign in_scan         = tile_scan_out[i-1];
      assign enable_in       = gate_enable[i-1];
    end

    // The enables travel along the row one tile per cycle, like the jobs, so
    // each tile's clock starts and stops one cycle after its west neighbor's
    always_ff @(posedge core_clk) begin
      gate_enable_q <= enable_in | gate_force;
    end

    assign gate_enable[i] = gate_enable_q;

    fst_clock_gate u_root_gate (
      .clk         (core_clk),
      .enable      (gate_enable_q),
      .test_enable (test_mode),
      .gated_clk   (tile_clk)
    );

    fst_tile u_tile (
      .core_clk               (tile_clk),
      .core_rst_n             (tile_reset_n[i]),
      .chain_in_job_valid     (in_job_valid),
      .chain_in_job_kind      (in_job_kind),
      .chain_in_job_data      (in_job_data),
      .chain_in_result_valid  (in_result_valid),
      .chain_in_result_found  (in_result_found),
      .chain_in_result_data   (in_result_data),
      .chain_out_job_valid    (tile_job_valid[i]),
      .chain_out_job_kind     (tile_job_kind[i]),
      .chain_out_job_data     (tile_job_data[i]),
      .chain_out_result_valid (tile_result_valid[i]),
      .chain_out_result_found (tile_result_found[i]),
      .chain_out_result_data  (tile_result_data[i]),
      .scan_en                (scan_en),
      .test_mode              (test_mode),
      .scan_in                (in_scan),
      .scan_out               (tile_scan_out[i])
    );
  end

  // ===========================================================================
  // Row ends
  // ===========================================================================

  fst_row_end u_row_a_end (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .chain_job_valid    (tile_job_valid[ROW-1]),
    .chain_job_kind     (tile_job_kind[ROW-1]),
    .chain_result_valid (tile_result_valid[ROW-1]),
    .chain_result_found (tile_result_found[ROW-1]),
    .chain_result_data  (tile_result_data[ROW-1]),
    .job_valid          (row_a_end_job_valid),
    .job_kind           (row_a_end_job_kind),
    .result_valid       (row_a_end_result_valid),
    .result_found       (row_a_end_result_found),
    .result_data        (row_a_end_result_data)
  );

  fst_row_end u_row_b_end (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .chain_job_valid    (tile_job_valid[TILES-1]),
    .chain_job_kind     (tile_job_kind[TILES-1]),
    .chain_result_valid (tile_result_valid[TILES-1]),
    .chain_result_found (tile_result_found[TILES-1]),
    .chain_result_data  (tile_result_data[TILES-1]),
    .job_valid          (row_b_end_job_valid),
    .job_kind           (row_b_end_job_kind),
    .result_valid       (row_b_end_result_valid),
    .result_found       (row_b_end_result_found),
    .result_data        (row_b_end_result_data)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================

  // Chains 8 and 9 hold the top's own flops and are stitched in the flow
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[9:8];

  assign scan_out[3:0] = tile_scan_out[ROW-1];
  assign scan_out[7:4] = tile_scan_out[TILES-1];
  assign scan_out[9:8] = 2'b00;

endmodule
