// =============================================================================
// fst_tile_control.sv
// Job decode, job state and the static schedule
// =============================================================================

module fst_tile_control (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        chain_in_job_valid,
  input  logic [2:0]  chain_in_job_kind,
  input  logic [31:0] chain_in_job_data,

  output logic        flush,
  output logic        grinding_q,
  output logic        start_load,
  output logic [31:0] start_value,
  output logic [4:0]  step_q,
  output logic [4:0]  difficulty_q,

  output logic [7:0]  constant_index,
  output logic [3:0]  base_lane,
  output logic [3:0]  coefficient,
  output logic        advance,

  output logic        issue_load,
  output logic        issue_read,
  output logic        issue_scale,
  output logic        issue_output,
  output logic [1:0]  issue_context,
  output logic [3:0]  issue_lane,
  output logic [3:0]  issue_context_select,
  output logic [15:0] issue_lane_select,
  output logic [15:0] shared_select,
  output logic [31:0] scale_value,


  output logic        cube_external,
  output logic        cube_internal,
  output logic        cube_start,
  output logic        cube_step,
  output logic [2:0]  cube_target,
  output logic [3:0]  cube_lane,
  output logic        cube_last
);

  // ===========================================================================
  // Schedule constants
  // ===========================================================================

  // LOOP is the partial-round loop latency L, EXTERNAL the full-round latency
  // L_E, both from issue to the cycle in which the result can be read.

  localparam int LOOP          = 12;
  localparam int EXTERNAL      = 12;
  localparam int PARTIAL_START = 256 + EXTERNAL - 4;
  localparam int SECOND_FULL   = PARTIAL_START + 20 * LOOP;
  localparam int BATCH         = SECOND_FULL + 256;
  localparam int SETUP         = 32;

  localparam logic [2:0] KIND_STATE       = 3'd1;
  localparam logic [2:0] KIND_SETUP       = 3'd2;
  localparam logic [2:0] KIND_START_GRIND = 3'd3;
  localparam logic [2:0] KIND_START_PERM  = 3'd4;
  localparam logic [2:0] KIND_STOP        = 3'd5;

  localparam logic [2:0] MODE_NONE   = 3'd0;
  localparam logic [2:0] MODE_LOAD   = 3'd1;
  localparam logic [2:0] MODE_FULL   = 3'd2;
  localparam logic [2:0] MODE_PART   = 3'd3;
  localparam logic [2:0] MODE_BASE   = 3'd4;
  localparam logic [2:0] MODE_START  = 3'd5;
  localparam logic [2:0] MODE_STEP   = 3'd6;
  localparam logic [2:0] MODE_OUTPUT = 3'd7;

  localparam logic [1:0] PHASE_IDLE   = 2'd0;
  localparam logic [1:0] PHASE_SETUP  = 2'd1;
  localparam logic [1:0] PHASE_BATCH  = 2'd2;
  localparam logic [1:0] PHASE_OUTPUT = 2'd3;

  // ===========================================================================
  // Job decode
  // ===========================================================================

  // The tile acts on a registered copy of the job field, so chain_in only
  // drives this register and the chain output register.

  logic        job_valid_q;
  logic [2:0]  job_kind_q;
  logic [31:0] job_data_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      job_valid_q <= 1'b0;
    end else begin
      job_valid_q <= chain_in_job_valid;
    end
  end

  always_ff @(posedge clk) begin
    job_kind_q <= chain_in_job_kind;
    job_data_q <= chain_in_job_data;
  end

  logic job_state;
  logic job_setup;
  logic job_start_grind;
  logic job_start_perm;
  logic job_stop;
  logic job_start;

  assign job_state       = job_valid_q && job_kind_q == KIND_STATE;
  assign job_setup       = job_valid_q && job_kind_q == KIND_SETUP;
  assign job_start_grind = job_valid_q && job_kind_q == KIND_START_GRIND;
  assign job_start_perm  = job_valid_q && job_kind_q == KIND_START_PERM;
  assign job_stop        = job_valid_q && job_kind_q == KIND_STOP;
  assign job_start       = job_start_grind || job_start_perm;

  assign flush       = job_start || job_stop;
  assign start_load  = job_start_grind;
  assign start_value = job_data_q;

  // ===========================================================================
  // Job state words and setup fields
  // ===========================================================================

  logic [3:0]  state_lane_q;
  logic [2:0]  nonce_lane_q;
  logic [31:0] start_q;
  logic [30:0] job_word_q [16];

  always_ff @(posedge clk) begin
    if (!core_rst_n || job_setup || job_start || job_stop) begin
      state_lane_q <= 4'd0;
    end else if (job_state) begin
      state_lane_q <= state_lane_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      nonce_lane_q <= 3'd0;
      difficulty_q <= 5'd0;
      step_q       <= 5'd0;
    end else if (job_setup) begin
      nonce_lane_q <= job_data_q[2:0];
      difficulty_q <= job_data_q[7:3];
      step_q       <= job_data_q[12:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      grinding_q <= 1'b0;
    end else if (job_start) begin
      grinding_q <= job_start_grind;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start_grind) begin
      start_q <= job_data_q;
    end
  end

  // One gate for the bank
  // A gate for each word made 16 small gated trees over the same registers,
  // whose rules the global router had to drop for congestion, and whose
  // enable decode missed the gate's early clock by 101.8 ps (run tile-11).
  logic job_clock;

  fst_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_state),
    .test_enable (test_mode),
    .gated_clk   (job_clock)
  );

  for (genvar lane = 0; lane < 16; lane++) begin : gen_job_word
    always_ff @(posedge job_clock) begin
      if (state_lane_q == 4'(lane)) begin
        job_word_q[lane] <= job_data_q[30:0];
      end
    end
  end

  // ===========================================================================
  // Schedule counters
  // ===========================================================================

  logic [1:0] phase_q;
  logic [9:0] count_q;
  logic [3:0] loop_step_q;
  logic [4:0] partial_round_q;
  logic       count_end;

  always_comb begin
    case (phase_q)
      PHASE_SETUP:  count_end = count_q == 10'(SETUP - 1);
      PHASE_BATCH:  count_end = count_q == 10'(BATCH - 1);
      PHASE_OUTPUT: count_end = count_q == 10'd15;
      default:      count_end = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || job_stop) begin
      phase_q <= PHASE_IDLE;
      count_q <= 10'd0;
    end else if (job_start) begin
      phase_q <= PHASE_SETUP;
      count_q <= 10'd0;
    end else if (count_end) begin
      count_q <= 10'd0;
      case (phase_q)
        PHASE_SETUP:  phase_q <= PHASE_BATCH;
        PHASE_BATCH:  phase_q <= grinding_q ? PHASE_BATCH : PHASE_OUTPUT;
        default:      phase_q <= PHASE_IDLE;
      endcase
    end else if (phase_q != PHASE_IDLE) begin
      count_q <= count_q + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q != PHASE_BATCH || count_q == 10'(PARTIAL_START - 1)) begin
      loop_step_q     <= 4'd0;
      partial_round_q <= 5'd0;
    end else if (loop_step_q == 4'(LOOP - 1)) begin
      loop_step_q     <= 4'd0;
      partial_round_q <= partial_round_q + 5'd1;
    end else begin
      loop_step_q <= loop_step_q + 4'd1;
    end
  end

  // ===========================================================================
  // Issue descriptor
  // ===========================================================================

  logic [2:0] next_mode;
  logic [1:0] next_context;
  logic [3:0] next_lane;
  logic [7:0] next_index;
  logic       next_last;
  logic [7:0] late_count;

  assign late_count = 8'(count_q - 10'(SECOND_FULL));

  always_comb begin
    next_mode    = MODE_NONE;
    next_context = 2'd0;
    next_lane    = 4'd0;
    next_index   = 8'd0;
    next_last    = 1'b0;
    case (phase_q)
      PHASE_SETUP: begin
        next_lane = 4'(count_q - 10'd2);
        if (count_q == 10'd0) begin
          next_mode = MODE_START;
        end else if (count_q == 10'd1) begin
          next_mode = MODE_STEP;
        end else if (count_q < 10'd18) begin
          next_mode = MODE_BASE;
        end
      end
      PHASE_BATCH: begin
        if (count_q < 10'd256) begin
          next_mode    = (count_q[7:6] == 2'd0) ? MODE_LOAD : MODE_FULL;
          next_context = count_q[5:4];
          next_lane    = count_q[3:0];
          next_index   = {2'b0, count_q[7:6], count_q[3:0]};
        end else if (count_q >= 10'(SECOND_FULL)) begin
          next_mode    = MODE_FULL;
          next_context = late_count[5:4];
          next_lane    = late_count[3:0];
          next_index   = {2'b01, late_count[7:6], late_count[3:0]};
          next_last    = late_count[7:6] == 2'd3;
        end else if (count_q >= 10'(PARTIAL_START) && loop_step_q < 4'd4) begin
          next_mode    = MODE_PART;
          next_context = loop_step_q[1:0];
          next_index   = 8'd128 + 8'(partial_round_q);
        end
        if (!grinding_q && next_context != 2'd0) begin
          next_mode = MODE_NONE;
        end
      end
      PHASE_OUTPUT: begin
        next_mode = MODE_OUTPUT;
        next_lane = count_q[3:0];
      end
      default: begin
        next_mode = MODE_NONE;
      end
    endcase
  end

  // ===========================================================================
  // Descriptor pipeline
  // ===========================================================================

  // Stage 0 selects the base lane and round constant, stage 1 forms the
  // load-path sum, stage 2 is the S-box issue. Cube tags follow seven
  // cycles behind the issue.

  logic [2:0] mode_q [3];
  logic [1:0] context_q [3];
  logic [3:0] lane_q [3];
  logic       last_q [3];
  logic [7:0] index_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n || flush) begin
      mode_q[0] <= MODE_NONE;
      mode_q[1] <= MODE_NONE;
      mode_q[2] <= MODE_NONE;
    end else begin
      mode_q[0] <= next_mode;
      mode_q[1] <= mode_q[0];
      mode_q[2] <= mode_q[1];
    end
  end

  always_ff @(posedge clk) begin
    context_q[0] <= next_context;
    context_q[1] <= context_q[0];
    context_q[2] <= context_q[1];
    lane_q[0]    <= next_lane;
    lane_q[1]    <= lane_q[0];
    lane_q[2]    <= lane_q[1];
    last_q[0]    <= next_last;
    last_q[1]    <= last_q[0];
    last_q[2]    <= last_q[1];
    index_q      <= next_index;
  end

  // Nonce column of the external matrix: M4[lane mod 4][k mod 4], doubled
  // inside the nonce lane's own group.

  logic [3:0] matrix_entry;

  always_comb begin
    case ({lane_q[0][1:0], nonce_lane_q[1:0]})
      4'b00_00: matrix_entry = 4'd5;
      4'b00_01: matrix_entry = 4'd7;
      4'b00_10: matrix_entry = 4'd1;
      4'b00_11: matrix_entry = 4'd3;
      4'b01_00: matrix_entry = 4'd4;
      4'b01_01: matrix_entry = 4'd6;
      4'b01_10: matrix_entry = 4'd1;
      4'b01_11: matrix_entry = 4'd1;
      4'b10_00: matrix_entry = 4'd1;
      4'b10_01: matrix_entry = 4'd3;
      4'b10_10: matrix_entry = 4'd5;
      4'b10_11: matrix_entry = 4'd7;
      4'b11_00: matrix_entry = 4'd1;
      4'b11_01: matrix_entry = 4'd1;
      4'b11_10: matrix_entry = 4'd4;
      default:  matrix_entry = 4'd6;
    endcase
  end

  always_comb begin
    if (!grinding_q) begin
      coefficient = 4'd0;
    end else if (lane_q[0][3:2] == {1'b0, nonce_lane_q[2]}) begin
      coefficient = {matrix_entry[2:0], 1'b0};
    end else begin
      coefficient = matrix_entry;
    end
  end

  assign constant_index = index_q;
  assign base_lane      = lane_q[0];
  assign advance        = mode_q[1] == MODE_LOAD && lane_q[1] == 4'd15;

  assign issue_load    = mode_q[2] == MODE_LOAD;
  assign issue_read    = mode_q[2] == MODE_FULL || mode_q[2] == MODE_PART || mode_q[2] == MODE_OUTPUT;
  assign issue_scale   = mode_q[2] == MODE_BASE || mode_q[2] == MODE_START || mode_q[2] == MODE_STEP;
  assign issue_output  = mode_q[2] == MODE_OUTPUT;
  assign issue_context = context_q[2];
  assign issue_lane    = lane_q[2];


  always_comb begin
    case (mode_q[2])
      MODE_START: scale_value = start_q;
      MODE_STEP:  scale_value = 32'(step_q);
      default: begin
        if (grinding_q && lane_q[2] == {1'b0, nonce_lane_q}) begin
          scale_value = 32'd0;
        end else begin
          scale_value = 32'(job_word_q[lane_q[2]]);
        end
      end
    endcase
  end

  // ===========================================================================
  // Cube tags
  // ===========================================================================

  logic [2:0] tag_mode_q [7];
  logic [1:0] tag_context_q [7];
  logic [3:0] tag_lane_q [7];
  logic       tag_last_q [7];

  always_ff @(posedge clk) begin
    if (!core_rst_n || flush) begin
      for (int stage = 0; stage < 7; stage++) begin
        tag_mode_q[stage] <= MODE_NONE;
      end
    end else begin
      tag_mode_q[0] <= (mode_q[2] == MODE_OUTPUT) ? MODE_NONE : mode_q[2];
      for (int stage = 1; stage < 7; stage++) begin
        tag_mode_q[stage] <= tag_mode_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_context_q[0] <= context_q[2];
    tag_lane_q[0]    <= lane_q[2];
    tag_last_q[0]    <= last_q[2];
    for (int stage = 1; stage < 7; stage++) begin
      tag_context_q[stage] <= tag_context_q[stage-1];
      tag_lane_q[stage]    <= tag_lane_q[stage-1];
      tag_last_q[stage]    <= tag_last_q[stage-1];
    end
  end


  assign cube_external = tag_mode_q[6] == MODE_LOAD || tag_mode_q[6] == MODE_FULL || tag_mode_q[6] == MODE_BASE;
  assign cube_internal = tag_mode_q[6] == MODE_PART;
  assign cube_start    = tag_mode_q[6] == MODE_START;
  assign cube_step     = tag_mode_q[6] == MODE_STEP;
  assign cube_target   = (tag_mode_q[6] == MODE_BASE) ? 3'd4 : {1'b0, tag_context_q[6]};
  assign cube_lane     = tag_lane_q[6];
  assign cube_last     = tag_last_q[6];

  // ===========================================================================
  // Read selects
  // ===========================================================================

  // One-hot copies of the issue and shared-port selects are registered one
  // stage early. The shared port serves the internal layer read in the
  // cycle of a partial-round cube, else the issue.

  // The shared select drives 528 gates a bit, so it is registered four
  // times, once for each group of four lanes. Keep stops synthesis from
  // merging the copies.

  logic [3:0]  issue_context_select_q;
  logic [15:0] issue_lane_select_q;
  (* keep *) logic [15:0] shared_select_q;
  logic        next_lane_read;
  logic [1:0]  next_shared_context;

  assign next_lane_read      = core_rst_n && !flush && tag_mode_q[5] == MODE_PART;
  assign next_shared_context = next_lane_read ? tag_context_q[5] : context_q[1];

  always_ff @(posedge clk) begin
    issue_context_select_q <= 4'b1 << context_q[1];
    issue_lane_select_q    <= 16'b1 << lane_q[1];
    shared_select_q        <= {4{4'b1 << next_shared_context}};
  end

  assign issue_context_select = issue_context_select_q;
  assign issue_lane_select    = issue_lane_select_q;
  assign shared_select        = shared_select_q;

endmodule
