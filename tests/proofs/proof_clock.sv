// Clock of the proofs, declared here for the SystemVerilog reader and defined in proof_clock.v.
module proof_clock (
  output logic clk
);
endmodule
