// Wrapping 32-bit event counter of the register block.
module emt_event_counter (
  input  logic clk,
  input  logic reset_n,
  input  logic clear,                       // a register write, which wins over events
  input  logic [2:0] increment,
  output logic [31:0] count
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else begin
      count <= count + 32'(increment);
    end
  end

endmodule
