// =============================================================================
// fst_register_port.sv
// Register port, clock crossing and register file
// =============================================================================

module fst_register_port #(
  parameter int TILES = 16
) (
  // Configuration side
  input  logic        cfg_clk,
  input  logic        cfg_reset_n,
  input  logic        cfg_port_enable,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        busy,
  input  logic        grinding,
  input  logic        grind_found,
  input  logic        grind_exhausted,
  input  logic        error_illegal_command,
  input  logic        error_query_range,
  input  logic [30:0] grind_nonce,
  output logic [31:0] grind_start
);

  localparam logic [31:0] ID_VALUE = 32'h4D46_5354;

  // Layout revisions read in CONFIG
  localparam logic [7:0] BASE_REVISION  = 8'd1;
  localparam logic [7:0] METAL_REVISION = 8'd0;

  localparam logic [13:0] WORD_ID          = 14'd0;
  localparam logic [13:0] WORD_CONFIG      = 14'd1;
  localparam logic [13:0] WORD_STATUS      = 14'd2;
  localparam logic [13:0] WORD_ERROR       = 14'd3;
  localparam logic [13:0] WORD_GRIND_START = 14'd4;
  localparam logic [13:0] WORD_GRIND_NONCE = 14'd5;

  // ===========================================================================
  // Configuration side
  // ===========================================================================

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_LOAD,
    PORT_WAIT,
    PORT_DONE
  } port_state_t;

  port_state_t port_state_q;
  logic        request_in_q;
  logic        cross_request_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        ack_sync;
  logic        core_ack_q;

  // Crossing data registers, no reset, loaded only on a request
  logic        cross_write_q;
  logic [13:0] cross_word_q;
  logic [31:0] cross_wdata_q;
  logic [31:0] cross_rdata_q;

  logic        port_start;
  logic        unused_byte_offset;

  // Registers are word aligned, so address bits 1:0 are ignored
  assign unused_byte_offset = ^reg_addr[1:0];

  assign port_start = (port_state_q == PORT_IDLE) & request_in_q & ~ack_sync;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      request_in_q <= 1'b0;
    end else begin
      request_in_q <= reg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (port_start) begin
      cross_write_q <= reg_write;
      cross_word_q  <= reg_addr[15:2];
      cross_wdata_q <= reg_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      port_state_q    <= PORT_IDLE;
      cross_request_q <= 1'b0;
      ack_q           <= 1'b0;
      rdata_q         <= '0;
    end else begin
      case (port_state_q)
        PORT_IDLE: begin
          if (port_start) begin
            port_state_q <= PORT_LOAD;
          end
        end
        PORT_LOAD: begin
          cross_request_q <= 1'b1;
          port_state_q    <= PORT_WAIT;
        end
        PORT_WAIT: begin
          if (ack_sync) begin
            ack_q        <= 1'b1;
            rdata_q      <= cross_rdata_q;
            port_state_q <= PORT_DONE;
          end
        end
        default: begin
          if (!request_in_q) begin
            ack_q           <= 1'b0;
            rdata_q         <= '0;
            cross_request_q <= 1'b0;
            port_state_q    <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  assign reg_ack   = ack_q & cfg_port_enable;
  assign reg_rdata = rdata_q;

  fst_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (core_ack_q),
    .q   (ack_sync)
  );

  // ===========================================================================
  // Core side
  // ===========================================================================

  logic request_sync;
  logic access;
  logic write_access;

  fst_sync u_request_sync (
    .clk (core_clk),
    .d   (cross_request_q),
    .q   (request_sync)
  );

  // The acknowledge has no reset. During a core reset it can fall with the
  // request but never rise, so an access that meets the reset is carried out
  // either before it, with the old value, or once after it.
  assign access       = request_sync & ~core_ack_q & core_reset_n;
  assign write_access = access & cross_write_q;

  always_ff @(posedge core_clk) begin
    core_ack_q <= request_sync & (core_ack_q | core_reset_n);
  end

  // ===========================================================================
  // Register file
  // ===========================================================================

  logic [31:0] grind_start_q;
  logic [2:0]  error_q;
  logic        found_q;
  logic        exhausted_q;
  logic [2:0]  error_set;
  logic [2:0]  error_clear;
  logic [31:0] status_word;
  logic [31:0] read_word;

  assign error_set   = {grind_exhausted, error_query_range, error_illegal_command};
  assign error_clear = (write_access && cross_word_q == WORD_ERROR) ? cross_wdata_q[2:0] : 3'b000;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      grind_start_q <= '0;
      error_q       <= '0;
      found_q       <= 1'b0;
      exhausted_q   <= 1'b0;
    end else begin
      if (write_access && cross_word_q == WORD_GRIND_START) begin
        grind_start_q <= cross_wdata_q;
      end

      // An error raised in the cycle of its clearing write stays set
      error_q <= (error_q & ~error_clear) | error_set;

      // Both bits describe the last grind that ended, so they change together
      // when a grind's outcome is decided
      if (grind_found || grind_exhausted) begin
        found_q     <= grind_found;
        exhausted_q <= grind_exhausted;
      end
    end
  end

  assign grind_start = grind_start_q;
  assign status_word = {28'd0, exhausted_q, found_q, grinding, busy};

  // Metal revision
  // Bits 2:0 come from tied gates, so that metal-only changes can count up
  // to 7 without new cells. Synthesis would fold plain constants away.
  logic [7:0] metal_revision;

  fst_revision_bit u_revision_8 (
    .select   (!METAL_REVISION[0]),
    .hold     (1'b0),
    .revision (metal_revision[0])
  );

  fst_revision_bit u_revision_9 (
    .select   (!METAL_REVISION[1]),
    .hold     (1'b0),
    .revision (metal_revision[1])
  );

  fst_revision_bit u_revision_10 (
    .select   (!METAL_REVISION[2]),
    .hold     (1'b0),
    .revision (metal_revision[2])
  );

  assign metal_revision[7:3] = METAL_REVISION[7:3];

  always_comb begin
    case (cross_word_q)
      WORD_ID:          read_word = ID_VALUE;
      WORD_CONFIG:      read_word = {8'd0, BASE_REVISION, metal_revision, 8'(TILES)};
      WORD_STATUS:      read_word = status_word;
      WORD_ERROR:       read_word = {29'd0, error_q};
      WORD_GRIND_START: read_word = grind_start_q;
      WORD_GRIND_NONCE: read_word = {1'b0, grind_nonce};
      default:          read_word = '0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (access) begin
      cross_rdata_q <= cross_write_q ? 32'd0 : read_word;
    end
  end

endmodule
