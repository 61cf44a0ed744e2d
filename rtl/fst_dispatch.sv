// =============================================================================
// fst_dispatch.sv
// Job broadcast, slot compare and winning nonce
// =============================================================================

module fst_dispatch #(
  parameter int TILES = 16
) (
  input  logic        clk,
  input  logic        reset_n,

  // Sequencer
  input  logic        job_valid,
  input  logic [2:0]  job_kind,
  input  logic [31:0] job_data,
  input  logic        job_both_rows,
  input  logic [1:0]  clock_request,
  input  logic        grind_begin,
  input  logic [31:0] grind_start_nonce,
  output logic        grind_done,
  output logic        grind_found,
  output logic        grind_exhausted,
  output logic        nonce_found,
  output logic [30:0] winning_nonce,

  // Row heads
  output logic        row_a_job_valid,
  output logic [2:0]  row_a_job_kind,
  output logic [31:0] row_a_job_data,
  output logic        row_b_job_valid,
  output logic [2:0]  row_b_job_kind,
  output logic [31:0] row_b_job_data,

  // Row ends
  input  logic        row_a_end_job_valid,
  input  logic [2:0]  row_a_end_job_kind,
  input  logic        row_a_end_result_valid,
  input  logic        row_a_end_result_found,
  input  logic [30:0] row_a_end_result_data,
  input  logic        row_b_end_job_valid,
  input  logic [2:0]  row_b_end_job_kind,
  input  logic        row_b_end_result_valid,
  input  logic        row_b_end_result_found,
  input  logic [30:0] row_b_end_result_data,

  // Root gate enables
  output logic [1:0]  row_enable
);

  localparam logic [31:0] MODULUS = 32'h7F00_0001;

  localparam logic [2:0] JOB_START_GRIND = 3'd3;
  localparam logic [2:0] JOB_STOP        = 3'd5;

  localparam logic [31:0] ROW_OFFSET = 32'(TILES / 2);
  localparam logic [31:0] SLOT_STEP  = 32'(TILES);

  typedef enum logic [1:0] {
    GRIND_IDLE,
    GRIND_RUN,
    GRIND_STOP,
    GRIND_DRAIN
  } grind_state_t;

  grind_state_t state_q;
  logic [31:0]  start_b_q;
  logic [31:0]  next_slot_q;
  logic         slot_complete;
  logic         row_a_found;
  logic         row_b_found;
  logic         last_slot;
  logic         decide;
  logic         stop_send;
  logic         stop_seen_a_q;
  logic         stop_seen_b_q;
  logic         stop_out_a;
  logic         stop_out_b;
  logic         found_q;
  logic         done_q;
  logic [30:0]  winning_q;

  // ===========================================================================
  // Slot compare
  // ===========================================================================

  // Both rows deliver the packets of one slot in the same cycle. Row A holds
  // the lower nonces and wins a tie.
  assign slot_complete = (state_q == GRIND_RUN) & (row_a_end_result_valid | row_b_end_result_valid);
  assign row_a_found   = row_a_end_result_valid & row_a_end_result_found;
  assign row_b_found   = row_b_end_result_valid & row_b_end_result_found;
  assign last_slot     = next_slot_q >= MODULUS;
  assign decide        = slot_complete & (row_a_found | row_b_found | last_slot);

  always_ff @(posedge clk) begin
    if (grind_begin) begin
      start_b_q   <= grind_start_nonce + ROW_OFFSET;
      next_slot_q <= grind_start_nonce + SLOT_STEP;
    end else if (slot_complete) begin
      next_slot_q <= next_slot_q + SLOT_STEP;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      winning_q <= '0;
    end else if (slot_complete && row_a_found) begin
      winning_q <= row_a_end_result_data;
    end else if (slot_complete && row_b_found) begin
      winning_q <= row_b_end_result_data;
    end
  end

  // ===========================================================================
  // Grind control
  // ===========================================================================

  assign stop_send  = state_q == GRIND_STOP;
  assign stop_out_a = row_a_end_job_valid & (row_a_end_job_kind == JOB_STOP);
  assign stop_out_b = row_b_end_job_valid & (row_b_end_job_kind == JOB_STOP);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q           <= GRIND_IDLE;
      stop_seen_a_q     <= 1'b0;
      stop_seen_b_q     <= 1'b0;
      found_q           <= 1'b0;
      done_q            <= 1'b0;
    end else begin
      done_q            <= 1'b0;
      case (state_q)
        GRIND_IDLE: begin
          if (grind_begin) begin
            state_q <= GRIND_RUN;
          end
        end
        GRIND_RUN: begin
          if (decide) begin
            found_q <= row_a_found | row_b_found;
            state_q <= GRIND_STOP;
          end
        end
        GRIND_STOP: begin
          stop_seen_a_q <= 1'b0;
          stop_seen_b_q <= 1'b0;
          state_q       <= GRIND_DRAIN;
        end
        default: begin
          // Packets behind the decision are dropped until STOP leaves both rows
          stop_seen_a_q <= stop_seen_a_q | stop_out_a;
          stop_seen_b_q <= stop_seen_b_q | stop_out_b;
          if ((stop_seen_a_q || stop_out_a) && (stop_seen_b_q || stop_out_b)) begin
            done_q  <= 1'b1;
            state_q <= GRIND_IDLE;
          end
        end
      endcase
    end
  end

  assign grind_done      = done_q;
  assign grind_found     = found_q;
  assign grind_exhausted = decide & ~(row_a_found | row_b_found);
  assign nonce_found     = decide & (row_a_found | row_b_found);
  assign winning_nonce   = winning_q;

  // ===========================================================================
  // Row heads
  // ===========================================================================

  logic        row_a_valid_q;
  logic        row_b_valid_q;
  logic [2:0]  row_a_kind_q;
  logic [2:0]  row_b_kind_q;
  logic [31:0] row_a_data_q;
  logic [31:0] row_b_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_a_valid_q <= 1'b0;
      row_b_valid_q <= 1'b0;
    end else begin
      row_a_valid_q <= job_valid | stop_send;
      row_b_valid_q <= (job_valid & job_both_rows) | stop_send;
    end
  end

  always_ff @(posedge clk) begin
    if (stop_send) begin
      row_a_kind_q <= JOB_STOP;
      row_b_kind_q <= JOB_STOP;
      row_a_data_q <= '0;
      row_b_data_q <= '0;
    end else begin
      row_a_kind_q <= job_kind;
      row_b_kind_q <= job_kind;
      row_a_data_q <= job_data;
      row_b_data_q <= (job_kind == JOB_START_GRIND) ? start_b_q : job_data;
    end
  end

  assign row_a_job_valid = row_a_valid_q;
  assign row_a_job_kind  = row_a_kind_q;
  assign row_a_job_data  = row_a_data_q;
  assign row_b_job_valid = row_b_valid_q;
  assign row_b_job_kind  = row_b_kind_q;
  assign row_b_job_data  = row_b_data_q;

  // ===========================================================================
  // Root gate enables
  // ===========================================================================

  // Every tile clock stays on from the grind's start until STOP has left both
  // rows, whatever the sequencer requests.
  logic [1:0] row_enable_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_enable_q <= 2'b00;
    end else begin
      row_enable_q <= clock_request | {2{state_q != GRIND_IDLE}};
    end
  end

  assign row_enable = row_enable_q;

endmodule
