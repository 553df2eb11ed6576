// Release 1.9's repair queue against release 1.8's, both driven by the same inputs.
module proof_repair_queue
  import emt_pkg::*;
(
  input  logic reset_n,
  input  logic scan_en,
  input  logic arrive_valid,
  input  logic [WAY_W-1:0] arrive_way,
  input  logic [BUCKET_W-1:0] arrive_bucket,
  input  logic [SLOT_W-1:0] arrive_slot,
  input  logic [WORD_W-1:0] arrive_word,
  input  logic [SEQ_W-1:0] arrive_tag,
  input  logic [SEQ_W-1:0] sent_count,
  input  logic write_sent,
  input  logic head_write,
  input  logic head_drop
);

  logic clk;

  proof_clock u_clock (
    .clk (clk)
  );

  // RELEASE 1.9
  logic new_head_valid;
  logic [WAY_W-1:0] new_head_way;
  logic [BUCKET_W-1:0] new_head_bucket;
  logic [SLOT_W-1:0] new_head_slot;
  logic [WORD_W-1:0] new_head_word;
  logic [SEQ_W-1:0] new_head_tag;
  logic new_head_parity_ok;
  logic new_head_stale;
  logic new_evt_written;
  logic new_evt_dropped;
  logic new_evt_lost;

  emt_repair_queue u_new (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .arrive_valid   (arrive_valid),
    .arrive_way     (arrive_way),
    .arrive_bucket  (arrive_bucket),
    .arrive_slot    (arrive_slot),
    .arrive_word    (arrive_word),
    .arrive_tag     (arrive_tag),
    .sent_count     (sent_count),
    .write_sent     (write_sent),
    .head_write     (head_write),
    .head_drop      (head_drop),
    .head_valid     (new_head_valid),
    .head_way       (new_head_way),
    .head_bucket    (new_head_bucket),
    .head_slot      (new_head_slot),
    .head_word      (new_head_word),
    .head_tag       (new_head_tag),
    .head_parity_ok (new_head_parity_ok),
    .head_stale     (new_head_stale),
    .evt_written    (new_evt_written),
    .evt_dropped    (new_evt_dropped),
    .evt_lost       (new_evt_lost)
  );

  // RELEASE 1.8
  logic old_head_valid;
  logic [WAY_W-1:0] old_head_way;
  logic [BUCKET_W-1:0] old_head_bucket;
  logic [SLOT_W-1:0] old_head_slot;
  logic [WORD_W-1:0] old_head_word;
  logic [SEQ_W-1:0] old_head_tag;
  logic old_head_parity_ok;
  logic old_head_stale;
  logic old_evt_written;
  logic old_evt_dropped;
  logic old_evt_lost;

  emt_repair_queue_release_1_8 u_old (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .arrive_valid   (arrive_valid),
    .arrive_way     (arrive_way),
    .arrive_bucket  (arrive_bucket),
    .arrive_slot    (arrive_slot),
    .arrive_word    (arrive_word),
    .arrive_tag     (arrive_tag),
    .sent_count     (sent_count),
    .write_sent     (write_sent),
    .head_write     (head_write),
    .head_drop      (head_drop),
    .head_valid     (old_head_valid),
    .head_way       (old_head_way),
    .head_bucket    (old_head_bucket),
    .head_slot      (old_head_slot),
    .head_word      (old_head_word),
    .head_tag       (old_head_tag),
    .head_parity_ok (old_head_parity_ok),
    .head_stale     (old_head_stale),
    .evt_written    (old_evt_written),
    .evt_dropped    (old_evt_dropped),
    .evt_lost       (old_evt_lost)
  );

  // SEQUENCER'S TURN
  // High when the last write sent was a learn write, as the sequencer's last_learn.
  logic started = 1'b0;
  logic last_learn;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!reset_n) begin
      last_learn <= 1'b0;
    end else if (write_sent) begin
      last_learn <= !head_write;
    end
  end

  // ENVIRONMENT
  // A1: reset is low at the first edge.
  // A2: at an arrival out of reset, at most two writes were sent since the request's tag.
  // A3: the head is written back or dropped only while valid, never both, and a write-back
  //     is a write.
  // A4: after a learn write, the next write sent while the queue holds a request comes with
  //     the head's write-back or drop (the sequencer's turns).
  // PROOF_NO_ARRIVAL_LIMIT and PROOF_NO_TURNS leave out A2 and A4, and the proof must fail.
  logic [SEQ_W-1:0] arrive_distance;

  assign arrive_distance = sent_count - arrive_tag;

  always_ff @(posedge clk) begin
    if (!started) begin
      assume (!reset_n);
    end
`ifndef PROOF_NO_ARRIVAL_LIMIT
    if (reset_n && arrive_valid) begin
      assume (arrive_distance <= SEQ_W'(2));
    end
`endif
    if (head_write || head_drop) begin
      assume (new_head_valid);
    end
    assume (!(head_write && head_drop));
    if (head_write) begin
      assume (write_sent);
    end
`ifndef PROOF_NO_TURNS
    if (last_learn && new_head_valid && write_sent) begin
      assume (head_write || head_drop);
    end
`endif
  end

  // OUTPUTS
  // The head's stale flag is compared only while the head is valid.
  always_ff @(posedge clk) begin
    if (started) begin
      assert (new_head_valid == old_head_valid);
      assert (new_head_way == old_head_way);
      assert (new_head_bucket == old_head_bucket);
      assert (new_head_slot == old_head_slot);
      assert (new_head_word == old_head_word);
      assert (new_head_tag == old_head_tag);
      assert (new_head_parity_ok == old_head_parity_ok);
      assert (new_evt_written == old_evt_written);
      assert (new_evt_dropped == old_evt_dropped);
      assert (new_evt_lost == old_evt_lost);
      if (new_head_valid) begin
        assert (new_head_stale == old_head_stale);
      end
    end
  end

  // INTERNAL STATE
  // Equal entries and valid ages, the valid entries packed from entry 0, and the bound on the
  // age in the last entry make the property inductive. The runs on faults compare only the
  // outputs.
`ifndef PROOF_OUTPUTS_ONLY
  always_ff @(posedge clk) begin
    if (started) begin
      assert (u_new.valid == u_old.valid);
      assert (u_new.entries == u_old.entries);
      assert (u_new.backlog == u_old.backlog);
      assert (((u_new.valid + 1'b1) & u_new.valid) == '0);
      for (int i = 0; i < REPAIR_QUEUE_DEPTH; i++) begin
        if (u_new.valid[i]) begin
          assert (u_new.ages[i] == u_old.ages[i]);
        end
      end
      if (u_new.valid[REPAIR_QUEUE_DEPTH-1]) begin
        assert (u_new.ages[REPAIR_QUEUE_DEPTH-1] <= 4'd3 + 4'(last_learn));
      end
    end
  end
`endif

endmodule
