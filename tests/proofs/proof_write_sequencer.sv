// Release 1.9's write sequencer against release 1.8's, both driven by the same inputs.
module proof_write_sequencer
  import emt_pkg::*;
(
  input  logic reset_n,
  input  logic scan_en,
  input  logic [16*WAYS-1:0] seed,
  input  logic learn_valid,
  input  logic [CMD_TAG_LSB+TAG_W-1:0] learn_command,
  input  logic repair_valid,
  input  logic [WAY_W-1:0] repair_way,
  input  logic [BUCKET_W-1:0] repair_bucket,
  input  logic [SLOT_W-1:0] repair_slot,
  input  logic [WORD_W-1:0] repair_word,
  input  logic repair_parity_ok,
  input  logic repair_stale,
  input  logic hazard_hit
);

  logic clk;

  proof_clock u_clock (
    .clk (clk)
  );

  // RELEASE 1.9
  logic new_learn_pop;
  logic new_repair_write;
  logic new_repair_drop;
  logic new_write_sent;
  logic [SEQ_W-1:0] new_sent_count;
  logic new_wr_valid;
  logic new_wr_learn;
  logic [WAY_W-1:0] new_wr_way;
  logic [BUCKET_W-1:0] new_wr_bucket;
  logic [SLOT_W-1:0] new_wr_slot;
  logic [KEY_W-1:0] new_wr_key;
  logic [INDEX_W-1:0] new_wr_index;
  logic new_wr_entry_valid;
  logic [VERSION_W-1:0] new_wr_version;
  logic [SEQ_W-1:0] new_wr_seq;
  logic new_cpl_valid;
  logic [CPL_W-1:0] new_cpl_word;

  emt_write_sequencer u_new (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .seed             (seed),
    .learn_valid      (learn_valid),
    .learn_command    (learn_command),
    .learn_pop        (new_learn_pop),
    .repair_valid     (repair_valid),
    .repair_way       (repair_way),
    .repair_bucket    (repair_bucket),
    .repair_slot      (repair_slot),
    .repair_word      (repair_word),
    .repair_parity_ok (repair_parity_ok),
    .repair_stale     (repair_stale),
    .hazard_hit       (hazard_hit),
    .repair_write     (new_repair_write),
    .repair_drop      (new_repair_drop),
    .write_sent       (new_write_sent),
    .sent_count       (new_sent_count),
    .wr_valid         (new_wr_valid),
    .wr_learn         (new_wr_learn),
    .wr_way           (new_wr_way),
    .wr_bucket        (new_wr_bucket),
    .wr_slot          (new_wr_slot),
    .wr_key           (new_wr_key),
    .wr_index         (new_wr_index),
    .wr_entry_valid   (new_wr_entry_valid),
    .wr_version       (new_wr_version),
    .wr_seq           (new_wr_seq),
    .cpl_valid        (new_cpl_valid),
    .cpl_word         (new_cpl_word)
  );

  // RELEASE 1.8
  logic old_learn_pop;
  logic old_repair_write;
  logic old_repair_drop;
  logic old_write_sent;
  logic [SEQ_W-1:0] old_sent_count;
  logic old_wr_valid;
  logic old_wr_learn;
  logic [WAY_W-1:0] old_wr_way;
  logic [BUCKET_W-1:0] old_wr_bucket;
  logic [SLOT_W-1:0] old_wr_slot;
  logic [KEY_W-1:0] old_wr_key;
  logic [INDEX_W-1:0] old_wr_index;
  logic old_wr_entry_valid;
  logic [VERSION_W-1:0] old_wr_version;
  logic [SEQ_W-1:0] old_wr_seq;
  logic old_cpl_valid;
  logic [CPL_W-1:0] old_cpl_word;

  emt_write_sequencer_release_1_8 u_old (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .seed             (seed),
    .learn_valid      (learn_valid),
    .learn_command    (learn_command),
    .learn_pop        (old_learn_pop),
    .repair_valid     (repair_valid),
    .repair_way       (repair_way),
    .repair_bucket    (repair_bucket),
    .repair_slot      (repair_slot),
    .repair_word      (repair_word),
    .repair_parity_ok (repair_parity_ok),
    .repair_stale     (repair_stale),
    .hazard_hit       (hazard_hit),
    .repair_write     (old_repair_write),
    .repair_drop      (old_repair_drop),
    .write_sent       (old_write_sent),
    .sent_count       (old_sent_count),
    .wr_valid         (old_wr_valid),
    .wr_learn         (old_wr_learn),
    .wr_way           (old_wr_way),
    .wr_bucket        (old_wr_bucket),
    .wr_slot          (old_wr_slot),
    .wr_key           (old_wr_key),
    .wr_index         (old_wr_index),
    .wr_entry_valid   (old_wr_entry_valid),
    .wr_version       (old_wr_version),
    .wr_seq           (old_wr_seq),
    .cpl_valid        (old_cpl_valid),
    .cpl_word         (old_cpl_word)
  );

  // ENVIRONMENT
  // Reset is low at the first edge, and nothing else is assumed.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!started) begin
      assume (!reset_n);
    end
  end

  // OUTPUTS
  // The wr_ fields of a write are compared only while wr_valid is high.
  always_ff @(posedge clk) begin
    if (started) begin
      assert (new_learn_pop == old_learn_pop);
      assert (new_repair_write == old_repair_write);
      assert (new_repair_drop == old_repair_drop);
      assert (new_write_sent == old_write_sent);
      assert (new_sent_count == old_sent_count);
      assert (new_wr_valid == old_wr_valid);
      assert (new_wr_seq == old_wr_seq);
      assert (new_cpl_valid == old_cpl_valid);
      assert (new_cpl_word == old_cpl_word);
      if (new_wr_valid) begin
        assert (new_wr_learn == old_wr_learn);
        assert (new_wr_way == old_wr_way);
        assert (new_wr_bucket == old_wr_bucket);
        assert (new_wr_slot == old_wr_slot);
        assert (new_wr_key == old_wr_key);
        assert (new_wr_index == old_wr_index);
        assert (new_wr_entry_valid == old_wr_entry_valid);
        assert (new_wr_version == old_wr_version);
      end
    end
  end

  // INTERNAL STATE
  // Every register outside the wr_ fields is equal, which makes the property inductive.
  always_ff @(posedge clk) begin
    if (started) begin
      assert (u_new.command_valid == u_old.command_valid);
      assert (u_new.command_hashed == u_old.command_hashed);
      assert (u_new.second == u_old.second);
      assert (u_new.spacing == u_old.spacing);
      assert (u_new.last_learn == u_old.last_learn);
      assert (u_new.command_opcode == u_old.command_opcode);
      assert (u_new.command_key == u_old.command_key);
      assert (u_new.command_index == u_old.command_index);
      assert (u_new.command_version == u_old.command_version);
      assert (u_new.command_way == u_old.command_way);
      assert (u_new.command_slot == u_old.command_slot);
      assert (u_new.command_old_version == u_old.command_old_version);
      assert (u_new.command_old_way == u_old.command_old_way);
      assert (u_new.command_old_slot == u_old.command_old_slot);
      assert (u_new.command_tag == u_old.command_tag);
      assert (u_new.command_bucket == u_old.command_bucket);
      assert (u_new.command_old_bucket == u_old.command_old_bucket);
      assert (u_new.pending_valid == u_old.pending_valid);
      assert (u_new.pending_word == u_old.pending_word);
      assert (u_new.gen_hash[0].u_hash.seed_share == u_old.gen_hash[0].u_hash.seed_share);
      assert (u_new.gen_hash[1].u_hash.seed_share == u_old.gen_hash[1].u_hash.seed_share);
      assert (u_new.gen_hash[2].u_hash.seed_share == u_old.gen_hash[2].u_hash.seed_share);
      assert (u_new.gen_hash[3].u_hash.seed_share == u_old.gen_hash[3].u_hash.seed_share);
    end
  end

endmodule
