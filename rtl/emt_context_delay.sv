// Delay line that carries each lookup's context and tag from the issue register to the merge.
module emt_context_delay
  import emt_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic issue_lookup,
  input  logic [CTX_W-1:0] issue_ctx,
  input  logic [SEQ_W-1:0] issue_tag,
  output logic response_due,                // cycle 9, the ways' responses at the stations
  output logic lookup_valid,                // cycle 10, beside the response stations
  output logic [CTX_W-1:0] lookup_ctx,
  output logic [SEQ_W-1:0] lookup_tag
);

  // Stages at cycles 2 to 10, matching the stations and the way's pipeline.
  localparam int STAGES = 9;

  logic [STAGES-1:0] valid_q;
  logic [STAGES-1:0][CTX_W-1:0] ctx_q;
  logic [STAGES-1:0][SEQ_W-1:0] tag_q;

  // SHIFT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
      ctx_q <= '0;
      tag_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], issue_lookup};
      ctx_q <= {ctx_q[STAGES-2:0], issue_ctx};
      tag_q <= {tag_q[STAGES-2:0], issue_tag};
    end
  end

  assign response_due = valid_q[STAGES-2];
  assign lookup_valid = valid_q[STAGES-1];
  assign lookup_ctx = ctx_q[STAGES-1];
  assign lookup_tag = tag_q[STAGES-1];

endmodule
