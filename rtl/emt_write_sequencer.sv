// Write sequencer: one write in eight cycles, learn writes and write-backs in turn, completions in order.
module emt_write_sequencer
  import emt_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [16*WAYS-1:0] seed,
  // learn queue head
  input  logic learn_valid,
  input  logic [CMD_TAG_LSB+TAG_W-1:0] learn_command,
  output logic learn_pop,
  // repair queue head and its hazard match
  input  logic repair_valid,
  input  logic [WAY_W-1:0] repair_way,
  input  logic [BUCKET_W-1:0] repair_bucket,
  input  logic [SLOT_W-1:0] repair_slot,
  input  logic [WORD_W-1:0] repair_word,
  input  logic repair_parity_ok,
  input  logic repair_stale,
  input  logic hazard_hit,
  output logic repair_write,
  output logic repair_drop,
  output logic write_sent,
  output logic [SEQ_W-1:0] sent_count,      // writes sent since reset, wrapping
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
  output logic [SEQ_W-1:0] wr_seq,          // sequence number of the write in wr_
  // completions
  output logic cpl_valid,
  output logic [CPL_W-1:0] cpl_word
);

  localparam logic [1:0] OP_RESERVED = 2'd3;
  localparam int SPACING_W = 3;

  // COMMAND REGISTER
  logic command_valid;
  logic command_hashed;                     // buckets follow one cycle after the load
  logic command_clk;
  logic load;
  logic second;                             // the delete of a move is next
  logic [1:0] command_opcode;
  logic [KEY_W-1:0] command_key;
  logic [INDEX_W-1:0] command_index;
  logic [VERSION_W-1:0] command_version;
  logic [WAY_W-1:0] command_way;
  logic [SLOT_W-1:0] command_slot;
  logic [BUCKET_W-1:0] command_bucket;
  logic [VERSION_W-1:0] command_old_version;
  logic [WAY_W-1:0] command_old_way;
  logic [SLOT_W-1:0] command_old_slot;
  logic [BUCKET_W-1:0] command_old_bucket;
  logic [TAG_W-1:0] command_tag;
  logic [WAYS-1:0][BUCKET_W-1:0] hash;

  // DECISION
  logic [SPACING_W-1:0] spacing;
  logic last_learn;
  logic slot_open;
  logic repair_hold;
  logic repair_ready;
  logic learn_ready;
  logic learn_write;
  logic reject;
  logic last_write;
  logic command_done;

  // LEARN WRITE FIELDS
  logic [WAY_W-1:0] learn_write_way;
  logic [SLOT_W-1:0] learn_write_slot;
  logic [BUCKET_W-1:0] learn_write_bucket;
  logic [VERSION_W-1:0] learn_write_version;
  logic learn_write_entry_valid;

  // COMPLETION
  logic pending_valid;
  logic [CPL_W-1:0] pending_word;

  // LOAD
  // The register loads only when empty and hashes in the next cycle, so commands follow
  // each other three cycles apart at best, which the write spacing hides.
  assign load = learn_valid && !command_valid;
  assign learn_pop = load;

  emt_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (load || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!reset_n) begin
      command_opcode <= '0;
      command_key <= '0;
      command_index <= '0;
      command_version <= '0;
      command_way <= '0;
      command_slot <= '0;
      command_old_version <= '0;
      command_old_way <= '0;
      command_old_slot <= '0;
      command_tag <= '0;
    end else begin
      command_opcode <= learn_command[CMD_OPCODE_LSB +: 2];
      command_key <= learn_command[CMD_KEY_LSB +: KEY_W];
      command_index <= learn_command[CMD_INDEX_LSB +: INDEX_W];
      command_version <= learn_command[CMD_VERSION_LSB +: VERSION_W];
      command_way <= learn_command[CMD_WAY_LSB +: WAY_W];
      command_slot <= learn_command[CMD_SLOT_LSB +: SLOT_W];
      command_old_version <= learn_command[CMD_OLD_VERSION_LSB +: VERSION_W];
      command_old_way <= learn_command[CMD_OLD_WAY_LSB +: WAY_W];
      command_old_slot <= learn_command[CMD_OLD_SLOT_LSB +: SLOT_W];
      command_tag <= learn_command[CMD_TAG_LSB +: TAG_W];
    end
  end

  // BUCKET HASHES
  // Both places of a move are hashed in the cycle after the load, each with its own way.
  for (genvar w = 0; w < WAYS; w++) begin : gen_hash
    emt_bucket_hash #(
      .POLY (CRC_POLY[w])
    ) u_hash (
      .clk     (clk),
      .reset_n (reset_n),
      .seed    (seed[16*w +: 16]),
      .key     (command_key),
      .bucket  (hash[w])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_bucket <= '0;
      command_old_bucket <= '0;
    end else if (command_valid && !command_hashed) begin
      command_bucket <= hash[command_way];
      command_old_bucket <= hash[command_old_way];
    end
  end

  // ISSUE OR DROP
  // A repair request that may no longer be written back is dropped in any cycle. Writes
  // wait for the spacing, and a learn write and a write-back that both wait take turns.
  assign slot_open = spacing == '0;
  assign repair_hold = hazard_hit || repair_stale || !repair_parity_ok;
  assign repair_ready = repair_valid && !repair_hold;
  assign repair_drop = repair_valid && repair_hold;
  assign learn_ready = command_hashed && command_opcode != OP_RESERVED;
  assign repair_write = slot_open && repair_ready && (last_learn || !learn_ready);
  assign learn_write = slot_open && learn_ready && (!last_learn || !repair_ready);
  assign write_sent = repair_write || learn_write;

  assign reject = command_hashed && command_opcode == OP_RESERVED;
  assign last_write = command_opcode != OP_MOVE || second;
  assign command_done = (learn_write && last_write) || reject;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      command_hashed <= 1'b0;
      second <= 1'b0;
      spacing <= '0;
      last_learn <= 1'b0;
      sent_count <= '0;
    end else begin
      if (command_done) begin
        command_valid <= 1'b0;
      end else if (load) begin
        command_valid <= 1'b1;
      end

      command_hashed <= command_valid && !command_done;

      if (load) begin
        second <= 1'b0;
      end else if (learn_write) begin
        second <= 1'b1;
      end

      if (write_sent) begin
        spacing <= SPACING_W'(WRITE_SPACING - 1);
        last_learn <= learn_write;
        sent_count <= sent_count + 1'b1;
      end else if (!slot_open) begin
        spacing <= spacing - 1'b1;
      end
    end
  end

  // LEARN WRITE FIELDS
  // Insert and the first write of a move store a valid word at (way, slot), delete stores an
  // invalid one there, and the second write of a move stores an invalid one at the old place.
  assign learn_write_way = second ? command_old_way : command_way;
  assign learn_write_slot = second ? command_old_slot : command_slot;
  assign learn_write_bucket = second ? command_old_bucket : command_bucket;
  assign learn_write_version = second ? command_old_version : command_version;
  assign learn_write_entry_valid = command_opcode != OP_DELETE && !second;

  // WRITE REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid <= 1'b0;
      wr_learn <= 1'b0;
      wr_way <= '0;
      wr_bucket <= '0;
      wr_slot <= '0;
      wr_key <= '0;
      wr_index <= '0;
      wr_entry_valid <= 1'b0;
      wr_version <= '0;
    end else begin
      wr_valid <= write_sent;
      if (repair_write) begin
        wr_learn <= 1'b0;
        wr_way <= repair_way;
        wr_bucket <= repair_bucket;
        wr_slot <= repair_slot;
        wr_key <= repair_word[KEY_LSB +: KEY_W];
        wr_index <= repair_word[INDEX_LSB +: INDEX_W];
        wr_entry_valid <= repair_word[VALID_BIT];
        wr_version <= repair_word[VERSION_LSB +: VERSION_W];
      end else begin
        wr_learn <= 1'b1;
        wr_way <= learn_write_way;
        wr_bucket <= learn_write_bucket;
        wr_slot <= learn_write_slot;
        wr_key <= command_key;
        wr_index <= command_index;
        wr_entry_valid <= learn_write_entry_valid;
        wr_version <= learn_write_version;
      end
    end
  end

  assign wr_seq = sent_count - 1'b1;

  // COMPLETION
  // The completion leaves one cycle after the last write, as the issue register takes that
  // write. A rejected command takes the same two stages, so completions stay in order.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
      pending_word <= '0;
      cpl_valid <= 1'b0;
      cpl_word <= '0;
    end else begin
      pending_valid <= command_done;
      if (command_done) begin
        pending_word <= {reject ? CPL_REJECTED : CPL_DONE, command_tag};
      end
      cpl_valid <= pending_valid;
      cpl_word <= pending_valid ? pending_word : '0;
    end
  end

endmodule
