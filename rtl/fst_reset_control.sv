// =============================================================================
// fst_reset_control.sv
// Reset synchronizers, tile reset pipeline, gate forcing
// =============================================================================

module fst_reset_control #(
  parameter int TILES = 16
) (
  input  logic             core_clk,
  input  logic             cfg_clk,
  input  logic             core_rst_n,
  input  logic             cfg_rst_n,
  input  logic             test_mode,

  output logic             core_reset_n,
  output logic             core_port_enable_west,
  output logic             core_port_enable_east,
  output logic             cfg_reset_n,
  output logic             cfg_port_enable,

  output logic [TILES-1:0] tile_reset_n,
  output logic             gate_force,
  output logic             tiles_ready
);

  // The tile reset pipeline is three registers deep, and the gate enable
  // register adds one more. Forcing the gates open for four cycles after the
  // synchronized release gives every tile its release edge and at least two
  // further edges.
  localparam int HISTORY = 4;

  // ===========================================================================
  // Synchronizers
  // ===========================================================================

  logic core_sync_n;
  logic cfg_sync_n;

  fst_sync u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_sync_n)
  );

  fst_sync u_cfg_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_sync_n)
  );

  // Core reset copies
  // The west and east ports lie 757 um apart, so each edge gets its own copy
  // of the synchronized reset to force its handshake outputs, and the logic
  // takes a third. All three load from the synchronizer's last stage, since
  // its first stage may feed nothing else, and so the outputs still drop in
  // the cycle in which the logic sees the reset. The keep stops synthesis
  // from merging the copies.
  logic core_reset_q;
  logic port_enable_west_q;
  logic port_enable_east_q;

  (* keep *)
  always_ff @(posedge core_clk) begin
    core_reset_q <= core_sync_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    port_enable_west_q <= core_sync_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    port_enable_east_q <= core_sync_n;
  end

  // Scan bypass
  assign core_reset_n = test_mode ? core_rst_n : core_reset_q;
  assign cfg_reset_n  = test_mode ? cfg_rst_n : cfg_sync_n;

  // Port gating takes registers behind the synchronizer only, so no path
  // from a reset port reaches an output port even with test_mode set.
  assign core_port_enable_west = port_enable_west_q;
  assign core_port_enable_east = port_enable_east_q;
  assign cfg_port_enable       = cfg_sync_n;

  // ===========================================================================
  // Tile reset pipeline
  // ===========================================================================

  logic             reset_stage_a_n;
  logic [TILES-1:0] reset_stage_b_n;
  logic [TILES-1:0] reset_stage_c_n;

  always_ff @(posedge core_clk) begin
    reset_stage_a_n <= core_reset_n;
    reset_stage_b_n <= {TILES{reset_stage_a_n}};
    reset_stage_c_n <= reset_stage_b_n;
  end

  assign tile_reset_n = reset_stage_c_n;

  // ===========================================================================
  // Gate forcing
  // ===========================================================================

  logic [HISTORY-1:0] reset_history_n;
  logic               gate_force_q;

  always_ff @(posedge core_clk) begin
    reset_history_n <= {reset_history_n[HISTORY-2:0], core_reset_n};
    gate_force_q    <= ~(core_reset_n & (&reset_history_n));
  end

  assign gate_force  = gate_force_q;
  assign tiles_ready = ~gate_force_q;

endmodule
