// Hazard buffer of the last twelve writes, matched against the repair request at the queue head.
module emt_hazard_buffer
  import emt_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  // write held in the wr_ registers
  input  logic push,
  input  logic [WAY_W-1:0] push_way,
  input  logic [BUCKET_W-1:0] push_bucket,
  input  logic [SEQ_W-1:0] push_seq,
  // repair request
  input  logic [WAY_W-1:0] match_way,
  input  logic [BUCKET_W-1:0] match_bucket,
  input  logic [SEQ_W-1:0] match_tag,
  output logic hit                          // a buffered write to its bucket was sent after its lookup
);

  localparam int POINTER_W = 4;             // HAZARD_DEPTH entries

  logic [POINTER_W-1:0] write_pointer;
  logic [HAZARD_DEPTH-1:0] valid;
  logic [HAZARD_DEPTH-1:0] match;

  // ENTRIES
  for (genvar i = 0; i < HAZARD_DEPTH; i++) begin : gen_entry
    logic entry_clk;
    logic [WAY_W-1:0] way;
    logic [BUCKET_W-1:0] bucket;
    logic [SEQ_W-1:0] seq;
    logic [SEQ_W-1:0] distance;

    emt_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_pointer == POINTER_W'(i)) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!reset_n) begin
        way <= '0;
        bucket <= '0;
        seq <= '0;
      end else begin
        way <= push_way;
        bucket <= push_bucket;
        seq <= push_seq;
      end
    end

    // A request more than 12 writes old is dropped by its age, so for any request that can
    // still be written back, seq - tag lies between -13 and 11. The sign of the modulo
    // difference then tells a write sent after the lookup from one sent before it.
    assign distance = seq - match_tag;
    assign match[i] = valid[i] && way == match_way && bucket == match_bucket && !distance[SEQ_W-1];
  end

  // WRITE POINTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      valid <= '0;
    end else if (push) begin
      valid[write_pointer] <= 1'b1;
      if (write_pointer == POINTER_W'(HAZARD_DEPTH - 1)) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  assign hit = |match;

endmodule
