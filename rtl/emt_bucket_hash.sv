// Bucket of a key in one way: the low byte of the way's seeded CRC-16, with the seed's share registered.
module emt_bucket_hash
  import emt_pkg::*;
#(
  parameter logic [15:0] POLY = 16'h1021
) (
  input  logic clk,
  input  logic reset_n,
  input  logic [15:0] seed,                 // changes only while no learn command is queued
  input  logic [KEY_W-1:0] key,
  output logic [BUCKET_W-1:0] bucket
);

  // MASKS
  // The CRC is linear in key and seed, so each bucket bit is the parity of fixed key and
  // seed bits. This form gives balanced XOR trees instead of a chain through 104 steps.
  function automatic logic [BUCKET_W-1:0][KEY_W-1:0] key_masks();
    logic [15:0] crc;
    for (int i = 0; i < KEY_W; i++) begin
      crc = crc16(KEY_W'(1) << i, 16'h0000, POLY);
      for (int b = 0; b < BUCKET_W; b++) begin
        key_masks[b][i] = crc[b];
      end
    end
  endfunction

  function automatic logic [BUCKET_W-1:0][15:0] seed_masks();
    logic [15:0] crc;
    for (int i = 0; i < 16; i++) begin
      crc = crc16('0, 16'(1) << i, POLY);
      for (int b = 0; b < BUCKET_W; b++) begin
        seed_masks[b][i] = crc[b];
      end
    end
  endfunction

  localparam logic [BUCKET_W-1:0][KEY_W-1:0] KEY_MASKS = key_masks();
  localparam logic [BUCKET_W-1:0][15:0] SEED_MASKS = seed_masks();

  // SEED SHARE
  // The seed comes from a register across the die and is static while learning, so its
  // share is registered here and the key's XOR trees start the cycle alone.
  logic [BUCKET_W-1:0] seed_share;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seed_share <= '0;
    end else begin
      for (int b = 0; b < BUCKET_W; b++) begin
        seed_share[b] <= ^(seed & SEED_MASKS[b]);
      end
    end
  end

  // XOR TREES
  for (genvar b = 0; b < BUCKET_W; b++) begin : gen_bit
    assign bucket[b] = ^(key & KEY_MASKS[b]) ^ seed_share[b];
  end

endmodule
