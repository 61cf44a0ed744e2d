// =============================================================================
// fst_chain_port.sv
// Registered east chain outputs and the result merge
// =============================================================================

module fst_chain_port (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        chain_in_job_valid,
  input  logic [2:0]  chain_in_job_kind,
  input  logic [31:0] chain_in_job_data,
  input  logic        chain_in_result_valid,
  input  logic        chain_in_result_found,
  input  logic [31:0] chain_in_result_data,

  input  logic        own_valid,
  input  logic        own_permutation,
  input  logic        own_found,
  input  logic [31:0] own_data,

  output logic        chain_out_job_valid,
  output logic [2:0]  chain_out_job_kind,
  output logic [31:0] chain_out_job_data,
  output logic        chain_out_result_valid,
  output logic        chain_out_result_found,
  output logic [31:0] chain_out_result_data
);

  localparam logic [2:0] KIND_START_PERM  = 3'd4;

  // ===========================================================================
  // Job field
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      chain_out_job_valid <= 1'b0;
    end else begin
      chain_out_job_valid <= chain_in_job_valid && chain_in_job_kind != KIND_START_PERM;
    end
  end

  logic [31:0] job_next;

  fst_job_increment u_increment (
    .data      (chain_in_job_data),
    .kind      (chain_in_job_kind),
    .next_data (job_next)
  );

  always_ff @(posedge clk) begin
    chain_out_job_kind <= chain_in_job_kind;
    chain_out_job_data <= job_next;
  end

  // ===========================================================================
  // Result field
  // ===========================================================================

  logic upstream_found;

  assign upstream_found = chain_in_result_valid && chain_in_result_found;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      chain_out_result_valid <= 1'b0;
      chain_out_result_found <= 1'b0;
    end else if (own_valid) begin
      chain_out_result_valid <= 1'b1;
      chain_out_result_found <= !own_permutation && (upstream_found || own_found);
    end else begin
      chain_out_result_valid <= chain_in_result_valid;
      chain_out_result_found <= chain_in_result_found;
    end
  end

  always_ff @(posedge clk) begin
    if (own_valid && !own_permutation && upstream_found) begin
      chain_out_result_data <= chain_in_result_data;
    end else if (own_valid) begin
      chain_out_result_data <= own_data;
    end else begin
      chain_out_result_data <= chain_in_result_data;
    end
  end

endmodule
