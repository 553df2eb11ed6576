// Hit merge across the four ways and selection of the one repair request per lookup.
module emt_hit_merge
  import emt_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  // context delay line
  input  logic lookup_valid,
  input  logic [CTX_W-1:0] lookup_ctx,
  input  logic [SEQ_W-1:0] lookup_tag,
  // response stations, way w at bit w or field w
  input  logic [WAYS-1:0] hit,
  input  logic [INDEX_W*WAYS-1:0] index,
  input  logic [WAYS-1:0] uncorrectable,
  input  logic [WAYS-1:0] primary_error,
  input  logic [WAYS-1:0] mirror_error,
  input  logic [WAYS-1:0] repair_valid,
  input  logic [SLOT_W*WAYS-1:0] repair_slot,
  input  logic [BUCKET_W*WAYS-1:0] repair_bucket,
  input  logic [WORD_W*WAYS-1:0] repair_word,
  // merge register, zero outside a lookup
  output logic merge_valid,
  output logic merge_hit,
  output logic [INDEX_W-1:0] merge_index,
  output logic [CTX_W-1:0] merge_ctx,
  output logic merge_uncorrectable,
  output logic merge_primary_error,
  output logic merge_mirror_error,
  output logic [1:0] merge_lost,            // repair requests of higher ways
  // repair request to the repair partition
  output logic rep_valid,
  output logic [WAY_W-1:0] rep_way,
  output logic [BUCKET_W-1:0] rep_bucket,
  output logic [SLOT_W-1:0] rep_slot,
  output logic [WORD_W-1:0] rep_word,
  output logic [SEQ_W-1:0] rep_tag
);

  logic [WAYS-1:0] first_hit;
  logic [WAYS-1:0] first_repair;
  logic [INDEX_W-1:0] first_index;
  logic [WAY_W-1:0] repair_way;
  logic [BUCKET_W-1:0] repair_bucket_selected;
  logic [SLOT_W-1:0] repair_slot_selected;
  logic [WORD_W-1:0] repair_word_selected;
  logic [2:0] repair_count;
  logic lower_hit;
  logic lower_repair;
  logic repair_any;
  logic repair_clk;

  // LOWEST WAY FIRST
  // One-hot selects keep the 128-bit word mux shallow for the stations at the far ways.
  always_comb begin
    lower_hit = 1'b0;
    lower_repair = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      first_hit[w] = hit[w] && !lower_hit;
      first_repair[w] = repair_valid[w] && !lower_repair;
      lower_hit = lower_hit || hit[w];
      lower_repair = lower_repair || repair_valid[w];
    end
  end

  always_comb begin
    first_index = '0;
    repair_way = '0;
    repair_bucket_selected = '0;
    repair_slot_selected = '0;
    repair_word_selected = '0;
    repair_count = '0;
    for (int w = 0; w < WAYS; w++) begin
      first_index = first_index | ({INDEX_W{first_hit[w]}} & index[INDEX_W*w +: INDEX_W]);
      repair_way = repair_way | ({WAY_W{first_repair[w]}} & WAY_W'(w));
      repair_bucket_selected = repair_bucket_selected | ({BUCKET_W{first_repair[w]}} & repair_bucket[BUCKET_W*w +: BUCKET_W]);
      repair_slot_selected = repair_slot_selected | ({SLOT_W{first_repair[w]}} & repair_slot[SLOT_W*w +: SLOT_W]);
      repair_word_selected = repair_word_selected | ({WORD_W{first_repair[w]}} & repair_word[WORD_W*w +: WORD_W]);
      repair_count = repair_count + {2'b00, repair_valid[w]};
    end
  end

  assign repair_any = lookup_valid && |repair_valid;

  // MERGE REGISTER
  // A hit is exact, so a slot that failed in both copies flags the result only on a miss.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
      merge_hit <= 1'b0;
      merge_index <= '0;
      merge_ctx <= '0;
      merge_uncorrectable <= 1'b0;
      merge_primary_error <= 1'b0;
      merge_mirror_error <= 1'b0;
      merge_lost <= '0;
      rep_valid <= 1'b0;
    end else begin
      merge_valid <= lookup_valid;
      merge_hit <= lookup_valid && |hit;
      merge_index <= lookup_valid ? first_index : '0;
      merge_ctx <= lookup_valid ? lookup_ctx : '0;
      merge_uncorrectable <= lookup_valid && |uncorrectable && !(|hit);
      merge_primary_error <= lookup_valid && |primary_error;
      merge_mirror_error <= lookup_valid && |mirror_error;
      merge_lost <= repair_any ? 2'(repair_count - 3'd1) : 2'd0;
      rep_valid <= repair_any;
    end
  end

  // REPAIR REQUEST
  // The fields hold the last request while rep_valid is low.
  emt_clock_gate u_repair_gate (
    .clk         (clk),
    .enable      (repair_any || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (repair_clk)
  );

  always_ff @(posedge repair_clk) begin
    if (!reset_n) begin
      rep_way <= '0;
      rep_bucket <= '0;
      rep_slot <= '0;
      rep_word <= '0;
      rep_tag <= '0;
    end else begin
      rep_way <= repair_way;
      rep_bucket <= repair_bucket_selected;
      rep_slot <= repair_slot_selected;
      rep_word <= repair_word_selected;
      rep_tag <= lookup_tag;
    end
  end

endmodule
