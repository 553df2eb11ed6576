// Issue stage: one lookup or one write per cycle, with the bucket hashes of all four ways.
module emt_issue
  import emt_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  // lookup from the input register
  input  logic lookup_valid,
  input  logic [KEY_W-1:0] lookup_key,
  input  logic [CTX_W-1:0] lookup_ctx,
  // write from the sequencer, which always takes the slot
  input  logic wr_valid,
  input  logic wr_learn,
  input  logic [WAY_W-1:0] wr_way,
  input  logic [BUCKET_W-1:0] wr_bucket,
  input  logic [SLOT_W-1:0] wr_slot,
  input  logic [KEY_W-1:0] wr_key,
  input  logic [INDEX_W-1:0] wr_index,
  input  logic wr_entry_valid,
  input  logic [VERSION_W-1:0] wr_version,
  // registers
  input  logic [16*WAYS-1:0] seed,
  input  logic [1:0] inject,                // mirror, primary
  // issue register
  output logic [WAYS-1:0] issue_valid,      // request to each way
  output logic issue_write,
  output logic [BUCKET_W*WAYS-1:0] issue_bucket,
  output logic [KEY_W-1:0] issue_key,
  output logic issue_scrub,
  output logic [SLOT_W-1:0] issue_slot,
  output logic [INDEX_W-1:0] issue_index,
  output logic issue_entry_valid,
  output logic [VERSION_W-1:0] issue_version,
  output logic [1:0] issue_inject,
  output logic issue_lookup,                // a lookup, which returns a result
  output logic [CTX_W-1:0] issue_ctx,
  output logic [SEQ_W-1:0] issue_tag        // writes issued before this lookup
);

  localparam int SCRUB_COUNT_W = 3;         // counts SCRUB_INTERVAL lookups

  logic take_lookup;
  logic [BUCKET_W*WAYS-1:0] hash_bucket;
  logic [SEQ_W-1:0] write_count;
  logic [SCRUB_COUNT_W-1:0] scrub_count;
  logic key_clk;
  logic write_clk;
  logic lookup_clk;

  assign take_lookup = lookup_valid && !wr_valid;

  // BUCKET HASHES
  // The CRC is linear in key and seed, so each bucket bit is the parity of fixed key and seed
  // bits. Written this way the hash becomes a balanced XOR tree and not a chain through all
  // 104 steps of the serial form.
  function automatic logic [BUCKET_W-1:0][KEY_W-1:0] key_masks(input logic [15:0] poly);
    logic [15:0] crc;
    for (int i = 0; i < KEY_W; i++) begin
      crc = crc16(KEY_W'(1) << i, 16'h0000, poly);
      for (int b = 0; b < BUCKET_W; b++) begin
        key_masks[b][i] = crc[b];
      end
    end
  endfunction

  function automatic logic [BUCKET_W-1:0][15:0] seed_masks(input logic [15:0] poly);
    logic [15:0] crc;
    for (int i = 0; i < 16; i++) begin
      crc = crc16('0, 16'(1) << i, poly);
      for (int b = 0; b < BUCKET_W; b++) begin
        seed_masks[b][i] = crc[b];
      end
    end
  endfunction

  for (genvar w = 0; w < WAYS; w++) begin : gen_hash
    localparam logic [BUCKET_W-1:0][KEY_W-1:0] KEY_MASKS = key_masks(CRC_POLY[w]);
    localparam logic [BUCKET_W-1:0][15:0] SEED_MASKS = seed_masks(CRC_POLY[w]);

    for (genvar b = 0; b < BUCKET_W; b++) begin : gen_bit
      assign hash_bucket[BUCKET_W*w + b] = ^(lookup_key & KEY_MASKS[b]) ^ ^(seed[16*w +: 16] & SEED_MASKS[b]);
    end
  end

  // SLOT CONTROL AND COUNTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= '0;
      issue_write <= 1'b0;
      issue_lookup <= 1'b0;
      issue_scrub <= 1'b0;
      write_count <= '0;
      scrub_count <= '0;
    end else begin
      for (int w = 0; w < WAYS; w++) begin
        issue_valid[w] <= take_lookup || (wr_valid && wr_way == WAY_W'(w));
      end
      issue_write <= wr_valid;
      issue_lookup <= take_lookup;
      issue_scrub <= take_lookup && scrub_count == SCRUB_COUNT_W'(SCRUB_INTERVAL - 1);

      if (wr_valid) begin
        write_count <= write_count + 1'b1;
      end

      if (take_lookup) begin
        scrub_count <= scrub_count + 1'b1;
      end
    end
  end

  // KEY AND BUCKETS
  emt_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (wr_valid || lookup_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (!reset_n) begin
      issue_key <= '0;
      issue_bucket <= '0;
    end else if (wr_valid) begin
      issue_key <= wr_key;
      issue_bucket <= {WAYS{wr_bucket}};
    end else begin
      issue_key <= lookup_key;
      issue_bucket <= hash_bucket;
    end
  end

  // WRITE FIELDS
  // Injection changes learn writes only, and uses the register's value before this edge.
  emt_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!reset_n) begin
      issue_slot <= '0;
      issue_index <= '0;
      issue_entry_valid <= 1'b0;
      issue_version <= '0;
      issue_inject <= '0;
    end else begin
      issue_slot <= wr_slot;
      issue_index <= wr_index;
      issue_entry_valid <= wr_entry_valid;
      issue_version <= wr_version;
      issue_inject <= wr_learn ? inject : 2'b00;
    end
  end

  // CONTEXT AND TAG
  emt_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (take_lookup || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    if (!reset_n) begin
      issue_ctx <= '0;
      issue_tag <= '0;
    end else begin
      issue_ctx <= lookup_ctx;
      issue_tag <= write_count;
    end
  end

endmodule
