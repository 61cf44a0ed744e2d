// =============================================================================
// fst_revision_bit.sv
// Layout revision bit from one NOR2 gate
// =============================================================================

// The top's synthesis keeps this module's boundary until its gate is mapped,
// so the gate stays in the netlist with both inputs on tie nets. A metal-only
// change then flips the bit by moving select to the other tie net.

module fst_revision_bit (
  input  logic select,
  input  logic hold,
  output logic revision
);

  assign revision = ~(select | hold);

endmodule
