// Release 1.9's way merge against release 1.8's, both driven by the same inputs.
module proof_way_merge
  import emt_pkg::*;
(
  input  logic                          reset,
  input  logic                          lookup_c8,
  input  logic [BUCKET_W-1:0]           bucket_c8,
  input  logic [KEY_W-1:0]              key_c8,
  input  logic [SLOTS-1:0]              slot_primary_match,
  input  logic [SLOTS-1:0]              slot_primary_error,
  input  logic [SLOTS-1:0]              slot_mirror_error,
  input  logic [SLOTS-1:0][INDEX_W-1:0] slot_index,
  input  logic [SLOTS-1:0][WORD_W-1:0]  slot_repair_word
);

  logic clk;

  proof_clock u_clock (
    .clk (clk)
  );

  // RELEASE 1.9
  logic                 new_rsp_hit;
  logic [INDEX_W-1:0]   new_rsp_index;
  logic                 new_rsp_uncorrectable;
  logic                 new_rsp_primary_error;
  logic                 new_rsp_mirror_error;
  logic                 new_rsp_repair_valid;
  logic [SLOT_W-1:0]    new_rsp_repair_slot;
  logic [BUCKET_W-1:0]  new_rsp_repair_bucket;
  logic [WORD_W-1:0]    new_rsp_repair_word;

  emt_way_merge u_new (
    .clk                (clk),
    .reset              (reset),
    .bucket_c8          (bucket_c8),
    .key_c8             (key_c8),
    .slot_primary_match (slot_primary_match),
    .slot_primary_error (slot_primary_error),
    .slot_mirror_error  (slot_mirror_error),
    .slot_index         (slot_index),
    .slot_repair_word   (slot_repair_word),
    .rsp_hit            (new_rsp_hit),
    .rsp_index          (new_rsp_index),
    .rsp_uncorrectable  (new_rsp_uncorrectable),
    .rsp_primary_error  (new_rsp_primary_error),
    .rsp_mirror_error   (new_rsp_mirror_error),
    .rsp_repair_valid   (new_rsp_repair_valid),
    .rsp_repair_slot    (new_rsp_repair_slot),
    .rsp_repair_bucket  (new_rsp_repair_bucket),
    .rsp_repair_word    (new_rsp_repair_word)
  );

  // RELEASE 1.8
  logic                 old_rsp_valid;
  logic                 old_rsp_hit;
  logic [INDEX_W-1:0]   old_rsp_index;
  logic                 old_rsp_uncorrectable;
  logic                 old_rsp_primary_error;
  logic                 old_rsp_mirror_error;
  logic                 old_rsp_repair_valid;
  logic [SLOT_W-1:0]    old_rsp_repair_slot;
  logic [BUCKET_W-1:0]  old_rsp_repair_bucket;
  logic [WORD_W-1:0]    old_rsp_repair_word;

  emt_way_merge_release_1_8 u_old (
    .clk                (clk),
    .reset              (reset),
    .lookup_c8          (lookup_c8),
    .bucket_c8          (bucket_c8),
    .key_c8             (key_c8),
    .slot_primary_match (slot_primary_match),
    .slot_primary_error (slot_primary_error),
    .slot_mirror_error  (slot_mirror_error),
    .slot_index         (slot_index),
    .slot_repair_word   (slot_repair_word),
    .rsp_valid          (old_rsp_valid),
    .rsp_hit            (old_rsp_hit),
    .rsp_index          (old_rsp_index),
    .rsp_uncorrectable  (old_rsp_uncorrectable),
    .rsp_primary_error  (old_rsp_primary_error),
    .rsp_mirror_error   (old_rsp_mirror_error),
    .rsp_repair_valid   (old_rsp_repair_valid),
    .rsp_repair_slot    (old_rsp_repair_slot),
    .rsp_repair_bucket  (old_rsp_repair_bucket),
    .rsp_repair_word    (old_rsp_repair_word)
  );

  // OUTPUTS
  // Every register loads at every edge, so no start state is assumed. Release 1.8's rsp_valid
  // has no counterpart, and its lookup_c8 input, which only rsp_valid reads, is left free.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (started) begin
      assert (new_rsp_hit == old_rsp_hit);
      assert (new_rsp_index == old_rsp_index);
      assert (new_rsp_uncorrectable == old_rsp_uncorrectable);
      assert (new_rsp_primary_error == old_rsp_primary_error);
      assert (new_rsp_mirror_error == old_rsp_mirror_error);
      assert (new_rsp_repair_valid == old_rsp_repair_valid);
      assert (new_rsp_repair_slot == old_rsp_repair_slot);
      assert (new_rsp_repair_bucket == old_rsp_repair_bucket);
      assert (new_rsp_repair_word == old_rsp_repair_word);
    end
  end

endmodule
