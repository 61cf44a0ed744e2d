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
  output logic         credit,

  output logic         chl_valid,
  output logic [123:0] chl_data,
  input  logic         chl_ready
);

  logic         valid_q;
  logic [1:0]   count_q;
  logic [123:0] data_q;
  logic         credit_q;

  // Words land in their own coefficient slot without a ready. The sequencer
  // sends a challenge's words only while it holds the credit, which returns
  // the cycle after the transfer, so a word never meets an offered challenge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q  <= 1'b0;
      count_q  <= '0;
      credit_q <= 1'b0;
    end else begin
      valid_q  <= (valid_q & ~chl_ready) | (word_valid & (count_q == 2'd3));
      credit_q <= valid_q & chl_ready;
      if (word_valid) begin
        count_q <= count_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (word_valid && count_q == 2'(j)) begin
        data_q[31*j +: 31] <= word;
      end
    end
  end

  assign credit    = credit_q;
  assign chl_valid = valid_q & port_enable;
  assign chl_data  = data_q;

endmodule
