// Clock of the proofs, which changes at every step of the solver.
module proof_clock (
  output reg clk
);

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
