// =============================================================================
// fst_challenge_packer.sv
// Challenge packing into the output register
// =============================================================================

module fst_challenge_packer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_enable,

  input  logic         word_valid,
  input  logic [30:0]  word,
  output logic         word_ready,
  output logic         idle,

  output logic         chl_valid,
  output logic [123:0] chl_data,
  input  logic         chl_ready
);

  logic         valid_q;
  logic [1:0]   count_q;
  logic [123:0] data_q;
  logic         take;

  // Words land in their own coefficient slot of the output register, which
  // is written only while no challenge is offered.
  assign word_ready = ~valid_q;
  assign take       = word_valid & ~valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
      count_q <= '0;
    end else begin
      valid_q <= (valid_q & ~chl_ready) | (take & (count_q == 2'd3));
      if (take) begin
        count_q <= count_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (take && count_q == 2'(j)) begin
        data_q[31*j +: 31] <= word;
      end
    end
  end

  assign idle      = ~valid_q & (count_q == 2'd0);
  assign chl_valid = valid_q & port_enable;
  assign chl_data  = data_q;

endmodule
