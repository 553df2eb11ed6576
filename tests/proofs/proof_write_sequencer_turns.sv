// What release 1.9's write sequencer guarantees about its turns and the repair queue's pops.
module proof_write_sequencer_turns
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

  logic learn_pop;
  logic repair_write;
  logic repair_drop;
  logic write_sent;
  logic [SEQ_W-1:0] sent_count;
  logic cpl_valid;
  logic [CPL_W-1:0] cpl_word;

  emt_write_sequencer u_sequencer (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .seed             (seed),
    .learn_valid      (learn_valid),
    .learn_command    (learn_command),
    .learn_pop        (learn_pop),
    .repair_valid     (repair_valid),
    .repair_way       (repair_way),
    .repair_bucket    (repair_bucket),
    .repair_slot      (repair_slot),
    .repair_word      (repair_word),
    .repair_parity_ok (repair_parity_ok),
    .repair_stale     (repair_stale),
    .hazard_hit       (hazard_hit),
    .repair_write     (repair_write),
    .repair_drop      (repair_drop),
    .write_sent       (write_sent),
    .sent_count       (sent_count),
    .wr_valid         (),
    .wr_learn         (),
    .wr_way           (),
    .wr_bucket        (),
    .wr_slot          (),
    .wr_key           (),
    .wr_index         (),
    .wr_entry_valid   (),
    .wr_version       (),
    .wr_seq           (),
    .cpl_valid        (cpl_valid),
    .cpl_word         (cpl_word)
  );

  // TURN
  // The same register as in the repair queue's proof, which assumes what is asserted here.
  logic started = 1'b0;
  logic last_learn;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!reset_n) begin
      last_learn <= 1'b0;
    end else if (write_sent) begin
      last_learn <= !repair_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  // GUARANTEES
  // With repair_valid taken from the queue's head_valid, these are the repair queue proof's
  // assumptions on pops and turns. SPACING: no two writes within eight cycles.
  logic [2:0] since_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      since_write <= 3'd7;
    end else if (write_sent) begin
      since_write <= 3'd0;
    end else if (since_write != 3'd7) begin
      since_write <= since_write + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      if (repair_write || repair_drop) begin
        assert (repair_valid);
      end
      assert (!(repair_write && repair_drop));
      if (repair_write) begin
        assert (write_sent);
      end
      if (last_learn && repair_valid && write_sent) begin
        assert (repair_write || repair_drop);
      end
      if (write_sent) begin
        assert (since_write == 3'd7);
      end
    end
  end

endmodule
