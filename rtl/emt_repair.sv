// Repair partition: learn queue, repair queue, hazard buffer and the write sequencer.
module emt_repair
  import emt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [REPAIR_SCAN_CHAINS-1:0] scan_in,       // chains are stitched in layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [REPAIR_SCAN_CHAINS-1:0] scan_out,

  // learn commands
  input  logic lrn_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CMD_W-1:0] lrn_cmd,                    // bits above the tag are reserved
  // verilator lint_on UNUSEDSIGNAL
  output logic lrn_credit,
  output logic cpl_valid,
  output logic [CPL_W-1:0] cpl_word,

  // seeds
  input  logic [16*WAYS-1:0] cfg_seed,

  // writes to the issue stage
  output logic wr_valid,
  output logic wr_learn,
  output logic [WAY_W-1:0] wr_way,
  output logic [BUCKET_W-1:0] wr_bucket,
  output logic [SLOT_W-1:0] wr_slot,
  output logic [KEY_W-1:0] wr_key,
  output logic [INDEX_W-1:0] wr_index,
  output logic wr_entry_valid,
  output logic [VERSION_W-1:0] wr_version,

  // repair requests
  input  logic rep_valid,
  input  logic [WAY_W-1:0] rep_way,
  input  logic [BUCKET_W-1:0] rep_bucket,
  input  logic [SLOT_W-1:0] rep_slot,
  input  logic [WORD_W-1:0] rep_word,
  input  logic [SEQ_W-1:0] rep_tag,

  // counter events
  output logic evt_repair_written,
  output logic evt_repair_dropped,
  output logic evt_repair_lost
);

  localparam int COMMAND_W = CMD_TAG_LSB + TAG_W;

  assign scan_out = '0;

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT REGISTERS
  // The top holds the fields between transfers, so these sample every cycle.
  logic learn_valid;
  logic [COMMAND_W-1:0] learn_command;
  logic arrive_valid;
  logic [WAY_W-1:0] arrive_way;
  logic [BUCKET_W-1:0] arrive_bucket;
  logic [SLOT_W-1:0] arrive_slot;
  logic [WORD_W-1:0] arrive_word;
  logic [SEQ_W-1:0] arrive_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      learn_valid <= 1'b0;
      learn_command <= '0;
      arrive_valid <= 1'b0;
      arrive_way <= '0;
      arrive_bucket <= '0;
      arrive_slot <= '0;
      arrive_word <= '0;
      arrive_tag <= '0;
    end else begin
      learn_valid <= lrn_valid;
      learn_command <= lrn_cmd[COMMAND_W-1:0];
      arrive_valid <= rep_valid;
      arrive_way <= rep_way;
      arrive_bucket <= rep_bucket;
      arrive_slot <= rep_slot;
      arrive_word <= rep_word;
      arrive_tag <= rep_tag;
    end
  end

  // LEARN QUEUE
  logic head_learn_valid;
  logic [COMMAND_W-1:0] head_command;
  logic learn_pop;

  emt_learn_queue u_learn_queue (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .push         (learn_valid),
    .push_command (learn_command),
    .pop          (learn_pop),
    .head_valid   (head_learn_valid),
    .head_command (head_command),
    .credit       (lrn_credit)
  );

  // REPAIR QUEUE
  logic [SEQ_W-1:0] sent_count;
  logic write_sent;
  logic repair_write;
  logic repair_drop;
  logic head_repair_valid;
  logic [WAY_W-1:0] head_way;
  logic [BUCKET_W-1:0] head_bucket;
  logic [SLOT_W-1:0] head_slot;
  logic [WORD_W-1:0] head_word;
  logic [SEQ_W-1:0] head_tag;
  logic head_parity_ok;
  logic head_stale;

  emt_repair_queue u_repair_queue (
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
    .head_write     (repair_write),
    .head_drop      (repair_drop),
    .head_valid     (head_repair_valid),
    .head_way       (head_way),
    .head_bucket    (head_bucket),
    .head_slot      (head_slot),
    .head_word      (head_word),
    .head_tag       (head_tag),
    .head_parity_ok (head_parity_ok),
    .head_stale     (head_stale),
    .evt_written    (evt_repair_written),
    .evt_dropped    (evt_repair_dropped),
    .evt_lost       (evt_repair_lost)
  );

  // HAZARD BUFFER
  // It takes each write from the wr_ registers, at the edge at which the issue register
  // takes it. A drop decided in the cycle in between misses that write and is taken one
  // cycle later, and no write-back can be sent in that cycle because of the spacing.
  logic [SEQ_W-1:0] wr_seq;
  logic hazard_hit;

  emt_hazard_buffer u_hazard_buffer (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .push         (wr_valid),
    .push_way     (wr_way),
    .push_bucket  (wr_bucket),
    .push_seq     (wr_seq),
    .match_way    (head_way),
    .match_bucket (head_bucket),
    .match_tag    (head_tag),
    .hit          (hazard_hit)
  );

  // WRITE SEQUENCER
  emt_write_sequencer u_write_sequencer (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .seed             (cfg_seed),
    .learn_valid      (head_learn_valid),
    .learn_command    (head_command),
    .learn_pop        (learn_pop),
    .repair_valid     (head_repair_valid),
    .repair_way       (head_way),
    .repair_bucket    (head_bucket),
    .repair_slot      (head_slot),
    .repair_word      (head_word),
    .repair_parity_ok (head_parity_ok),
    .repair_stale     (head_stale),
    .hazard_hit       (hazard_hit),
    .repair_write     (repair_write),
    .repair_drop      (repair_drop),
    .write_sent       (write_sent),
    .sent_count       (sent_count),
    .wr_valid         (wr_valid),
    .wr_learn         (wr_learn),
    .wr_way           (wr_way),
    .wr_bucket        (wr_bucket),
    .wr_slot          (wr_slot),
    .wr_key           (wr_key),
    .wr_index         (wr_index),
    .wr_entry_valid   (wr_entry_valid),
    .wr_version       (wr_version),
    .wr_seq           (wr_seq),
    .cpl_valid        (cpl_valid),
    .cpl_word         (cpl_word)
  );

endmodule
