// =============================================================================
// fst_row_end.sv
// Registered chain stage at a row end
// =============================================================================

module fst_row_end (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        chain_job_valid,
  input  logic [2:0]  chain_job_kind,
  input  logic        chain_result_valid,
  input  logic        chain_result_found,
  input  logic [31:0] chain_result_data,

  output logic        job_valid,
  output logic [2:0]  job_kind,
  output logic        result_valid,
  output logic        result_found,
  output logic [30:0] result_data
);

  logic        job_valid_q;
  logic [2:0]  job_kind_q;
  logic        result_valid_q;
  logic        result_found_q;
  logic [30:0] result_data_q;
  logic        unused_data_msb;

  // Nonces and lane words are below p, so bit 31 is never set
  assign unused_data_msb = chain_result_data[31];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_valid_q    <= 1'b0;
      result_valid_q <= 1'b0;
      result_found_q <= 1'b0;
    end else begin
      job_valid_q    <= chain_job_valid;
      result_valid_q <= chain_result_valid;
      result_found_q <= chain_result_found;
    end
  end

  always_ff @(posedge clk) begin
    job_kind_q    <= chain_job_kind;
    result_data_q <= chain_result_data[30:0];
  end

  assign job_valid    = job_valid_q;
  assign job_kind     = job_kind_q;
  assign result_valid = result_valid_q;
  assign result_found = result_found_q;
  assign result_data  = result_data_q;

endmodule
