// Result register above the result pins.
module emt_result
  import emt_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic merge_valid,
  input  logic merge_hit,
  input  logic [INDEX_W-1:0] merge_index,
  input  logic [CTX_W-1:0] merge_ctx,
  input  logic merge_uncorrectable,
  output logic res_valid,
  output logic res_hit,
  output logic [INDEX_W-1:0] res_index,
  output logic [CTX_W-1:0] res_ctx,
  output logic res_uncorrectable
);

  // The merge register is already zero outside a lookup and on a miss.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_hit <= 1'b0;
      res_index <= '0;
      res_ctx <= '0;
      res_uncorrectable <= 1'b0;
    end else begin
      res_valid <= merge_valid;
      res_hit <= merge_hit;
      res_index <= merge_index;
      res_ctx <= merge_ctx;
      res_uncorrectable <= merge_uncorrectable;
    end
  end

endmodule
