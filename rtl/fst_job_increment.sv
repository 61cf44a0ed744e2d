// =============================================================================
// fst_job_increment.sv
// Start-nonce increment on the job forward path
// =============================================================================

module fst_job_increment (
  input  logic [31:0] data,
  input  logic [2:0]  kind,
  output logic [31:0] next_data
);

  localparam logic [2:0] KIND_START_GRIND = 3'd3;

  // The chain input arrives late in the cycle, so the carries are written as
  // a Kogge-Stone prefix of five levels rather than left to a generic adder.
  // The carry into bit i is the kind decode ANDed with data[i-1:0].
  logic        increment;
  logic [31:0] prefix [6];

  assign increment = kind == KIND_START_GRIND;
  assign prefix[0] = {data[30:0], increment};

  for (genvar level = 0; level < 5; level++) begin : gen_level
    for (genvar position = 0; position < 32; position++) begin : gen_bit
      if (position >= (1 << level)) begin : gen_merge
        assign prefix[level+1][position] = prefix[level][position] & prefix[level][position-(1<<level)];
      end else begin : gen_pass
        assign prefix[level+1][position] = prefix[level][position];
      end
    end
  end

  assign next_data = data ^ prefix[5];

endmodule
