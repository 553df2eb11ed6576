// Release 1.9's response station against release 1.8's, each with its own gate input.
module proof_rsp_station
  import emt_pkg::*;
(
  input  logic reset_n,
  input  logic scan_en,
  input  logic rsp_clear_done,
  input  logic response_due,                // release 1.9: the context delay line's cycle-9 mark
  input  logic rsp_valid,                   // release 1.8: the way's response flag
  input  logic rsp_hit,
  input  logic [INDEX_W-1:0] rsp_index,
  input  logic rsp_uncorrectable,
  input  logic rsp_primary_error,
  input  logic rsp_mirror_error,
  input  logic rsp_repair_valid,
  input  logic [SLOT_W-1:0] rsp_repair_slot,
  input  logic [BUCKET_W-1:0] rsp_repair_bucket,
  input  logic [WORD_W-1:0] rsp_repair_word
);

  logic clk;

  proof_clock u_clock (
    .clk (clk)
  );

  // RELEASE 1.9
  logic new_clear_done;
  logic new_hit;
  logic [INDEX_W-1:0] new_index;
  logic new_uncorrectable;
  logic new_primary_error;
  logic new_mirror_error;
  logic new_repair_valid;
  logic [SLOT_W-1:0] new_repair_slot;
  logic [BUCKET_W-1:0] new_repair_bucket;
  logic [WORD_W-1:0] new_repair_word;

  emt_rsp_station u_new (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .rsp_clear_done    (rsp_clear_done),
    .response_due      (response_due),
    .rsp_hit           (rsp_hit),
    .rsp_index         (rsp_index),
    .rsp_uncorrectable (rsp_uncorrectable),
    .rsp_primary_error (rsp_primary_error),
    .rsp_mirror_error  (rsp_mirror_error),
    .rsp_repair_valid  (rsp_repair_valid),
    .rsp_repair_slot   (rsp_repair_slot),
    .rsp_repair_bucket (rsp_repair_bucket),
    .rsp_repair_word   (rsp_repair_word),
    .clear_done        (new_clear_done),
    .hit               (new_hit),
    .index             (new_index),
    .uncorrectable     (new_uncorrectable),
    .primary_error     (new_primary_error),
    .mirror_error      (new_mirror_error),
    .repair_valid      (new_repair_valid),
    .repair_slot       (new_repair_slot),
    .repair_bucket     (new_repair_bucket),
    .repair_word       (new_repair_word)
  );

  // RELEASE 1.8
  logic old_clear_done;
  logic old_hit;
  logic [INDEX_W-1:0] old_index;
  logic old_uncorrectable;
  logic old_primary_error;
  logic old_mirror_error;
  logic old_repair_valid;
  logic [SLOT_W-1:0] old_repair_slot;
  logic [BUCKET_W-1:0] old_repair_bucket;
  logic [WORD_W-1:0] old_repair_word;

  emt_rsp_station_release_1_8 u_old (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .rsp_clear_done    (rsp_clear_done),
    .rsp_valid         (rsp_valid),
    .rsp_hit           (rsp_hit),
    .rsp_index         (rsp_index),
    .rsp_uncorrectable (rsp_uncorrectable),
    .rsp_primary_error (rsp_primary_error),
    .rsp_mirror_error  (rsp_mirror_error),
    .rsp_repair_valid  (rsp_repair_valid),
    .rsp_repair_slot   (rsp_repair_slot),
    .rsp_repair_bucket (rsp_repair_bucket),
    .rsp_repair_word   (rsp_repair_word),
    .clear_done        (old_clear_done),
    .hit               (old_hit),
    .index             (old_index),
    .uncorrectable     (old_uncorrectable),
    .primary_error     (old_primary_error),
    .mirror_error      (old_mirror_error),
    .repair_valid      (old_repair_valid),
    .repair_slot       (old_repair_slot),
    .repair_bucket     (old_repair_bucket),
    .repair_word       (old_repair_word)
  );

  // ENVIRONMENT
  // B1: reset_n is low at the first edge.
  // B2: while reset_n is high, the cycle-9 mark equals the way's rsp_valid.
  // B3: while reset_n is high, the way sets rsp_repair_valid only with rsp_valid.
  // PROOF_NO_REPAIR_WITH_VALID leaves out B3, and the proof must fail.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!started) begin
      assume (!reset_n);
    end
    if (reset_n) begin
      assume (response_due == rsp_valid);
`ifndef PROOF_NO_REPAIR_WITH_VALID
      if (rsp_repair_valid) begin
        assume (rsp_valid);
      end
`endif
    end
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    if (started) begin
      assert (new_clear_done == old_clear_done);
      assert (new_hit == old_hit);
      assert (new_index == old_index);
      assert (new_uncorrectable == old_uncorrectable);
      assert (new_primary_error == old_primary_error);
      assert (new_mirror_error == old_mirror_error);
      assert (new_repair_valid == old_repair_valid);
      assert (new_repair_slot == old_repair_slot);
      assert (new_repair_bucket == old_repair_bucket);
      assert (new_repair_word == old_repair_word);
    end
  end

endmodule
