// =============================================================================
// fst_sequencer.sv
// Command sequencer and duplex transcript state
// =============================================================================

module fst_sequencer #(
  parameter int TILES = 16
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_enable,

  // Command port
  input  logic         cmd_valid,
  input  logic [15:0]  cmd_data,
  output logic         cmd_ready,

  // Commitment port
  input  logic         cmt_valid,
  input  logic [247:0] cmt_data,
  output logic         cmt_ready,

  // Squeezed words
  output logic [30:0]  sample_word,
  output logic         challenge_word_valid,
  input  logic         challenge_credit,
  output logic         query_word_valid,
  input  logic         query_idle,
  output logic         query_setup,
  output logic [4:0]   query_log_size,
  input  logic         query_accepted,
  input  logic         query_rejected,

  // Tile jobs
  output logic         job_valid,
  output logic [2:0]   job_kind,
  output logic [31:0]  job_data,
  output logic         job_both_rows,
  input  logic         result_valid,
  input  logic [30:0]  result_data,
  output logic [1:0]   clock_request,
  input  logic         tiles_ready,

  // Grind
  input  logic [31:0]  grind_start,
  output logic         grind_begin,
  output logic [31:0]  grind_start_nonce,
  input  logic         grind_done,
  input  logic         grind_found,
  input  logic [30:0]  grind_nonce,

  // Status
  output logic         busy,
  output logic         grinding,
  output logic         grind_start_exhausted,
  output logic         error_illegal_command,
  output logic         error_query_range
);

  localparam logic [30:0] MODULUS = 31'h7F00_0001;

  localparam logic [3:0] OP_NOP                = 4'h0;
  localparam logic [3:0] OP_OBSERVE_COMMITMENT = 4'h1;
  localparam logic [3:0] OP_SAMPLE_CHALLENGE   = 4'h2;
  localparam logic [3:0] OP_GRIND              = 4'h3;
  localparam logic [3:0] OP_SAMPLE_QUERIES     = 4'h4;
  localparam logic [3:0] OP_RESET_TRANSCRIPT   = 4'h5;

  localparam logic [2:0] JOB_STATE       = 3'd1;
  localparam logic [2:0] JOB_SETUP       = 3'd2;
  localparam logic [2:0] JOB_START_GRIND = 3'd3;
  localparam logic [2:0] JOB_START_PERM  = 3'd4;

  localparam logic [4:0] NONCE_STEP = 5'(TILES);

  // Cycles between raising a clock request and the first job word. The
  // request passes two registers before the first tile's gate (dispatch,
  // gate enable) and a job word two as well (sequencer, dispatch), so two
  // cycles here give that tile two enabled cycles ahead of the word. Later
  // tiles see both the enable and the word one cycle later per hop.
  localparam int CLOCK_LEAD = 2;

  // ===========================================================================
  // States
  // ===========================================================================

  typedef enum logic [4:0] {
    IDLE,
    OBSERVE_WAIT,
    OBSERVE_LOAD,
    OBSERVE_WRITE,
    OBSERVE_NEXT,
    CHALLENGE_SAMPLE,
    CHALLENGE_FINISH,
    QUERY_SAMPLE,
    QUERY_VERDICT,
    QUERY_FINISH,
    GRIND_CHECK,
    GRIND_SETUP,
    GRIND_LAUNCH,
    GRIND_WAIT,
    GRIND_CONSUME,
    JOB_CLOCK,
    JOB_STATE_WORDS,
    PERM_LAUNCH,
    PERM_RESULT
  } state_t;

  state_t      state_q;
  state_t      state_next;
  state_t      return_q;

  logic [12:0] commitments_left_q;
  logic [14:0] words_left_q;
  logic [6:0]  queries_left_q;
  logic [4:0]  difficulty_q;
  logic [31:0] nonce_start_q;
  logic        start_legal;
  logic        grind_command_q;
  logic        job_grind_q;
  logic [1:0]  lead_count_q;
  logic [3:0]  job_lane_q;
  logic        sample_load;
  logic        challenge_valid_q;
  logic        query_valid_q;
  logic        challenge_credit_q;
  logic        result_valid_q;
  logic [30:0] result_word_q;
  logic [3:0]  result_count_q;
  logic        perm_last;
  logic        job_start;
  logic        sample_query_next;

  // ===========================================================================
  // Command capture
  // ===========================================================================

  // Ports are registered before any logic. A ready cycle is always followed
  // by a cycle without ready, in which the registered valid shows whether the
  // transfer took place.
  logic        cmd_valid_q;
  logic        cmd_ready_q;
  logic        cmd_ready_d;
  logic [15:0] cmd_data_q;
  logic        cmd_taken;
  logic [3:0]  opcode;
  logic [11:0] argument;
  logic [5:0]  query_k;
  logic        query_k_legal;
  logic        command_reserved;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid_q <= 1'b0;
      cmd_ready_d <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      cmd_ready_d <= cmd_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_ready_q) begin
      cmd_data_q <= cmd_data;
    end
  end

  assign cmd_taken        = cmd_valid_q & cmd_ready_d;
  assign opcode           = cmd_data_q[15:12];
  assign argument         = cmd_data_q[11:0];
  assign query_k          = argument[5:0];
  assign query_k_legal    = (query_k != 6'd0) & (query_k <= 6'd30);
  assign command_reserved = opcode > OP_RESET_TRANSCRIPT;

  // ===========================================================================
  // Commitment capture
  // ===========================================================================

  logic         cmt_valid_q;
  logic         cmt_ready_q;
  logic         cmt_ready_d;
  logic [247:0] cmt_data_q;
  logic         cmt_taken;
  logic         cmt_shift_q;
  logic [2:0]   word_index_q;
  logic [30:0]  commit_select;
  logic [30:0]  commit_reduced;
  logic [30:0]  commit_word_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmt_valid_q <= 1'b0;
      cmt_ready_d <= 1'b0;
    end else begin
      cmt_valid_q <= cmt_valid;
      cmt_ready_d <= cmt_ready_q;
    end
  end

  // The capture register shifts one word down as each word is taken, so the
  // current word is always at the bottom. The shift strobe is a register of
  // its own because it selects all 248 bits.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmt_shift_q <= 1'b0;
    end else begin
      cmt_shift_q <= state_next == OBSERVE_LOAD;
    end
  end

  always_ff @(posedge clk) begin
    if (cmt_ready_q) begin
      cmt_data_q <= cmt_data;
    end else if (cmt_shift_q) begin
      cmt_data_q <= {31'd0, cmt_data_q[247:31]};
    end
  end

  assign cmt_taken      = cmt_valid_q & cmt_ready_d;
  assign commit_select  = cmt_data_q[30:0];
  assign commit_reduced = (commit_select >= MODULUS) ? commit_select - MODULUS : commit_select;

  always_ff @(posedge clk) begin
    if (state_q == OBSERVE_LOAD) begin
      commit_word_q <= commit_reduced;
    end
  end

  // ===========================================================================
  // Transcript state
  // ===========================================================================

  // Observed words are written straight into the rate lanes. This equals a
  // separate input buffer, because an observe empties the output buffer and
  // a permutation overwrites exactly the pending lanes.
  logic [30:0] lane_q [16];
  logic [3:0]  in_count_q;
  logic [3:0]  out_count_q;
  logic [2:0]  sample_lane_q;
  logic        perm_needed;
  logic        transcript_clear;
  logic        lane_write;
  logic [3:0]  lane_index;
  logic [30:0] lane_word;
  logic [15:0] lane_write_q;
  logic [30:0] lane_word_q;
  logic        lane_clear_q;

  assign perm_needed = (in_count_q != 4'd0) | (out_count_q == 4'd0);

  always_comb begin
    lane_write = 1'b0;
    lane_index = in_count_q;
    lane_word  = commit_word_q;
    case (state_q)
      OBSERVE_WRITE: begin
        lane_write = 1'b1;
      end
      GRIND_WAIT: begin
        lane_write = grind_done & grind_found;
        lane_word  = grind_nonce;
      end
      PERM_RESULT: begin
        lane_write = result_valid_q;
        lane_index = result_count_q;
        lane_word  = result_word_q;
      end
      default: begin
        lane_write = 1'b0;
      end
    endcase
  end

  // Lane writes land one cycle after the sequencer issues them, which keeps
  // the state decode away from the enables of all 496 lane bits. No lane is
  // read within three cycles of its write.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_write_q <= '0;
      lane_clear_q <= 1'b0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        lane_write_q[i] <= lane_write & (lane_index == 4'(i));
      end
      lane_clear_q <= transcript_clear;
    end
  end

  always_ff @(posedge clk) begin
    lane_word_q <= lane_word;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (!reset_n || lane_clear_q) begin
        lane_q[i] <= '0;
      end else if (lane_write_q[i]) begin
        lane_q[i] <= lane_word_q;
      end
    end
  end

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  assign start_legal = nonce_start_q < {1'b0, MODULUS};
  assign perm_last   = (state_q == PERM_RESULT) & result_valid_q & (result_count_q == 4'd15);
  assign job_start   = (state_next == JOB_CLOCK) & (state_q != JOB_CLOCK);

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (cmd_taken) begin
          case (opcode)
            OP_OBSERVE_COMMITMENT: state_next = OBSERVE_WAIT;
            OP_SAMPLE_CHALLENGE:   state_next = CHALLENGE_SAMPLE;
            OP_GRIND:              state_next = GRIND_CHECK;
            OP_SAMPLE_QUERIES: begin
              if (query_k_legal) begin
                state_next = QUERY_SAMPLE;
              end
            end
            OP_NOP:                state_next = IDLE;
            default:               state_next = IDLE;
          endcase
        end
      end

      // Observe
      OBSERVE_WAIT: begin
        if (cmt_taken) begin
          state_next = OBSERVE_LOAD;
        end
      end
      OBSERVE_LOAD: begin
        state_next = OBSERVE_WRITE;
      end
      OBSERVE_WRITE: begin
        if (in_count_q == 4'd7) begin
          state_next = JOB_CLOCK;
        end else begin
          state_next = OBSERVE_NEXT;
        end
      end
      OBSERVE_NEXT: begin
        if (word_index_q != 3'd7) begin
          state_next = OBSERVE_LOAD;
        end else if (commitments_left_q == 13'd1) begin
          state_next = IDLE;
        end else begin
          state_next = OBSERVE_WAIT;
        end
      end

      // Challenges
      CHALLENGE_SAMPLE: begin
        if (words_left_q == 15'd0) begin
          state_next = CHALLENGE_FINISH;
        end else if (perm_needed) begin
          state_next = JOB_CLOCK;
        end
      end
      CHALLENGE_FINISH: begin
        if (challenge_credit) begin
          state_next = IDLE;
        end
      end

      // Queries
      QUERY_SAMPLE: begin
        if (queries_left_q == 7'd0) begin
          state_next = QUERY_FINISH;
        end else if (perm_needed) begin
          state_next = JOB_CLOCK;
        end else begin
          state_next = QUERY_VERDICT;
        end
      end
      QUERY_VERDICT: begin
        if (query_accepted || query_rejected) begin
          state_next = QUERY_SAMPLE;
        end
      end
      QUERY_FINISH: begin
        if (query_idle) begin
          state_next = IDLE;
        end
      end

      // Grind
      GRIND_CHECK: begin
        if (start_legal) begin
          state_next = JOB_CLOCK;
        end else begin
          state_next = IDLE;
        end
      end
      GRIND_SETUP: begin
        state_next = GRIND_LAUNCH;
      end
      GRIND_LAUNCH: begin
        state_next = GRIND_WAIT;
      end
      GRIND_WAIT: begin
        if (grind_done) begin
          if (grind_found) begin
            state_next = JOB_CLOCK;
          end else begin
            state_next = IDLE;
          end
        end
      end
      GRIND_CONSUME: begin
        state_next = IDLE;
      end

      // Tile job
      JOB_CLOCK: begin
        if (lead_count_q == 2'(CLOCK_LEAD - 1) && tiles_ready) begin
          state_next = JOB_STATE_WORDS;
        end
      end
      JOB_STATE_WORDS: begin
        if (job_lane_q == 4'd15) begin
          if (job_grind_q) begin
            state_next = GRIND_SETUP;
          end else begin
            state_next = PERM_LAUNCH;
          end
        end
      end
      PERM_LAUNCH: begin
        state_next = PERM_RESULT;
      end
      PERM_RESULT: begin
        if (perm_last) begin
          state_next = return_q;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign transcript_clear = (state_q == IDLE) & cmd_taken & (opcode == OP_RESET_TRANSCRIPT);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q     <= IDLE;
      cmd_ready_q <= 1'b0;
      cmt_ready_q <= 1'b0;
    end else begin
      state_q     <= state_next;
      cmd_ready_q <= (state_next == IDLE) & ~cmd_ready_q;
      cmt_ready_q <= (state_next == OBSERVE_WAIT) & ~cmt_ready_q;
    end
  end

  // Command arguments
  always_ff @(posedge clk) begin
    if (state_q == IDLE && cmd_taken) begin
      commitments_left_q <= 13'(argument) + 13'd1;
      words_left_q       <= 15'({argument, 2'b00}) + 15'd4;
      queries_left_q     <= 7'(argument[11:6]) + 7'd1;
      difficulty_q       <= argument[4:0];
      query_log_size     <= query_k[4:0];
      nonce_start_q      <= grind_start;
    end else begin
      if (state_q == OBSERVE_NEXT && word_index_q == 3'd7) begin
        commitments_left_q <= commitments_left_q - 13'd1;
      end
      if (sample_load && !sample_query_next) begin
        words_left_q <= words_left_q - 15'd1;
      end
      if (query_accepted) begin
        queries_left_q <= queries_left_q - 7'd1;
      end
    end
  end

  // Word, lane and counters
  assign sample_query_next = (state_q == QUERY_SAMPLE);

  // The lane of the next squeeze (out_count - 1) is kept in its own register
  always_ff @(posedge clk) begin
    if (!reset_n || transcript_clear) begin
      in_count_q    <= '0;
      out_count_q   <= '0;
      sample_lane_q <= 3'd7;
    end else begin
      case (state_q)
        OBSERVE_WRITE: begin
          in_count_q    <= in_count_q + 4'd1;
          out_count_q   <= '0;
          sample_lane_q <= 3'd7;
        end
        GRIND_WAIT: begin
          if (grind_done && grind_found) begin
            in_count_q    <= in_count_q + 4'd1;
            out_count_q   <= '0;
            sample_lane_q <= 3'd7;
          end
        end
        GRIND_CONSUME: begin
          out_count_q   <= out_count_q - 4'd1;
          sample_lane_q <= sample_lane_q - 3'd1;
        end
        PERM_RESULT: begin
          if (perm_last) begin
            in_count_q    <= '0;
            out_count_q   <= 4'd8;
            sample_lane_q <= 3'd7;
          end
        end
        default: begin
          if (sample_load) begin
            out_count_q   <= out_count_q - 4'd1;
            sample_lane_q <= sample_lane_q - 3'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == OBSERVE_WAIT) begin
      word_index_q <= '0;
    end else if (state_q == OBSERVE_NEXT) begin
      word_index_q <= word_index_q + 3'd1;
    end
  end

  // Tile job control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_q        <= IDLE;
      job_grind_q     <= 1'b0;
      grind_command_q <= 1'b0;
      clock_request   <= 2'b00;
    end else begin
      if (job_start) begin
        job_grind_q <= (state_q == GRIND_CHECK);
        case (state_q)
          OBSERVE_WRITE: return_q <= OBSERVE_NEXT;
          GRIND_WAIT:    return_q <= GRIND_CONSUME;
          default:       return_q <= state_q;
        endcase
      end

      if (state_q == IDLE && cmd_taken && opcode == OP_GRIND) begin
        grind_command_q <= 1'b1;
      end else if (state_next == IDLE) begin
        grind_command_q <= 1'b0;
      end

      if (job_start) begin
        clock_request <= (state_q == GRIND_CHECK) ? 2'b11 : 2'b01;
      end else if (perm_last || (state_q == GRIND_WAIT && grind_done)) begin
        clock_request <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      lead_count_q <= '0;
    end else if (state_q == JOB_CLOCK && lead_count_q != 2'(CLOCK_LEAD - 1)) begin
      lead_count_q <= lead_count_q + 2'd1;
    end
  end

  // The job lane is kept as a count and as a one-hot select, which loads the
  // decoded next count, so the two agree from the first edge on. The job
  // word multiplexer is then an AND-OR of registered selects.
  logic [3:0]  job_lane_next;
  logic [15:0] job_lane_select_q;

  always_comb begin
    job_lane_next = job_lane_q;
    if (state_q == JOB_CLOCK) begin
      job_lane_next = '0;
    end else if (state_q == JOB_STATE_WORDS) begin
      job_lane_next = job_lane_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    job_lane_q <= job_lane_next;
    for (int i = 0; i < 16; i++) begin
      job_lane_select_q[i] <= job_lane_next == 4'(i);
    end
  end

  // ===========================================================================
  // Job words
  // ===========================================================================

  logic        job_valid_q;
  logic [2:0]  job_kind_q;
  logic [31:0] job_data_q;
  logic        job_both_q;
  logic [31:0] setup_word;
  logic [30:0] job_lane_word;

  assign setup_word = {19'd0, NONCE_STEP, difficulty_q, in_count_q[2:0]};

  always_comb begin
    job_lane_word = '0;
    for (int i = 0; i < 16; i++) begin
      job_lane_word = job_lane_word | (lane_q[i] & {31{job_lane_select_q[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_valid_q <= 1'b0;
    end else begin
      job_valid_q <= (state_q == JOB_STATE_WORDS) | (state_q == GRIND_SETUP) |
                     (state_q == GRIND_LAUNCH) | (state_q == PERM_LAUNCH);
    end
  end

  always_ff @(posedge clk) begin
    job_both_q <= job_grind_q;
    case (state_q)
      GRIND_SETUP: begin
        job_kind_q <= JOB_SETUP;
        job_data_q <= setup_word;
      end
      GRIND_LAUNCH: begin
        job_kind_q <= JOB_START_GRIND;
        job_data_q <= nonce_start_q;
      end
      PERM_LAUNCH: begin
        job_kind_q <= JOB_START_PERM;
        job_data_q <= '0;
      end
      default: begin
        job_kind_q <= JOB_STATE;
        job_data_q <= {1'b0, job_lane_word};
      end
    endcase
  end

  assign job_valid     = job_valid_q;
  assign job_kind      = job_kind_q;
  assign job_data      = job_data_q;
  assign job_both_rows = job_both_q;

  // Permutation results from the row A end
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_word_q <= result_data;
  end

  always_ff @(posedge clk) begin
    if (state_q == PERM_LAUNCH) begin
      result_count_q <= '0;
    end else if (state_q == PERM_RESULT && result_valid_q) begin
      result_count_q <= result_count_q + 4'd1;
    end
  end

  // ===========================================================================
  // Squeeze
  // ===========================================================================

  // Words leave as one-cycle pulses that the output units must take, so no
  // ready from the east end reaches the word register. The challenge credit
  // is spent with the fourth word of a challenge (words_left_q at 1 mod 4)
  // and returned by the packer after the transfer. A query word follows the
  // verdict on the one before, which leaves the sampler's test stage free.
  logic [30:0] sample_word_q;

  always_comb begin
    sample_load = 1'b0;
    if (state_q == CHALLENGE_SAMPLE) begin
      sample_load = (words_left_q != 15'd0) & ~perm_needed & challenge_credit_q;
    end else if (state_q == QUERY_SAMPLE) begin
      sample_load = (queries_left_q != 7'd0) & ~perm_needed;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      challenge_valid_q  <= 1'b0;
      query_valid_q      <= 1'b0;
      challenge_credit_q <= 1'b1;
    end else begin
      challenge_valid_q <= sample_load & ~sample_query_next;
      query_valid_q     <= sample_load & sample_query_next;
      if (sample_load && !sample_query_next && words_left_q[1:0] == 2'd1) begin
        challenge_credit_q <= 1'b0;
      end else if (challenge_credit) begin
        challenge_credit_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_load) begin
      sample_word_q <= lane_q[{1'b0, sample_lane_q}];
    end
  end

  assign sample_word          = sample_word_q;
  assign challenge_word_valid = challenge_valid_q;
  assign query_word_valid     = query_valid_q;

  // ===========================================================================
  // Pulses and status
  // ===========================================================================

  logic query_setup_q;
  logic grind_begin_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      query_setup_q <= 1'b0;
      grind_begin_q <= 1'b0;
    end else begin
      query_setup_q <= (state_q == IDLE) & cmd_taken & (opcode == OP_SAMPLE_QUERIES) & query_k_legal;
      grind_begin_q <= (state_q == GRIND_CHECK) & start_legal;
    end
  end

  // A command that ends without a job sets its register bits at the edge at
  // which it ends, so the outcome is in place when STATUS shows it idle
  assign grind_start_exhausted = (state_q == GRIND_CHECK) & ~start_legal;
  assign error_illegal_command = (state_q == IDLE) & cmd_taken & command_reserved;
  assign error_query_range     = (state_q == IDLE) & cmd_taken & (opcode == OP_SAMPLE_QUERIES) & ~query_k_legal;

  assign cmd_ready             = cmd_ready_q & port_enable;
  assign cmt_ready             = cmt_ready_q & port_enable;
  assign query_setup           = query_setup_q;
  assign grind_begin           = grind_begin_q;
  assign grind_start_nonce     = nonce_start_q;
  assign busy                  = state_q != IDLE;
  assign grinding              = grind_command_q;

endmodule
