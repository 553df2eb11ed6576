// Mirror key compares, slot merge and response register of one way.
module emt_way_merge
  import emt_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  // slot results in cycle 8
  input  logic [BUCKET_W-1:0]           bucket_c8,
  input  logic [KEY_W-1:0]              key_c8,
  input  logic [SLOTS-1:0]              slot_primary_match,
  input  logic [SLOTS-1:0]              slot_primary_error,
  input  logic [SLOTS-1:0]              slot_mirror_error,
  input  logic [SLOTS-1:0][INDEX_W-1:0] slot_index,
  input  logic [SLOTS-1:0][WORD_W-1:0]  slot_repair_word,

  // response
  output logic                          rsp_hit,
  output logic [INDEX_W-1:0]            rsp_index,
  output logic                          rsp_uncorrectable,
  output logic                          rsp_primary_error,
  output logic                          rsp_mirror_error,
  output logic                          rsp_repair_valid,
  output logic [SLOT_W-1:0]             rsp_repair_slot,
  output logic [BUCKET_W-1:0]           rsp_repair_bucket,
  output logic [WORD_W-1:0]             rsp_repair_word
);

  // SLOT JUDGEMENT
  // A slot is judged on its mirror only when its primary failed. Its mirror was then read, so
  // the mirror error flag alone tells whether the mirror passed, and the repair word is the
  // mirror word. A scrub that finds a bad mirror beside a good primary is also repairable.
  logic [SLOTS-1:0] mirror_key_match;
  logic [SLOTS-1:0] slot_match;
  logic [SLOTS-1:0] slot_uncorrectable;
  logic [SLOTS-1:0] slot_repairable;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      mirror_key_match[s] = slot_repair_word[s][VALID_BIT] & (slot_repair_word[s][KEY_LSB +: KEY_W] == key_c8);
      slot_match[s] = slot_primary_match[s] | (slot_primary_error[s] & !slot_mirror_error[s] & mirror_key_match[s]);
      slot_uncorrectable[s] = slot_primary_error[s] & slot_mirror_error[s];
      slot_repairable[s] = slot_primary_error[s] ^ slot_mirror_error[s];
    end
  end

  // LOWEST SLOT
  logic [SLOTS-1:0] lowest_match;
  logic [SLOTS-1:0] lowest_repair;
  logic lower_match;
  logic lower_repair;

  always_comb begin
    lower_match = 1'b0;
    lower_repair = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      lowest_match[s] = slot_match[s] & !lower_match;
      lowest_repair[s] = slot_repairable[s] & !lower_repair;
      lower_match = lower_match | slot_match[s];
      lower_repair = lower_repair | slot_repairable[s];
    end
  end

  // SELECTED FIELDS
  // The selects are one-hot or zero, so a response without a hit or a repair carries zeros.
  logic [INDEX_W-1:0] match_index;
  logic [SLOT_W-1:0] repair_slot;
  logic [WORD_W-1:0] repair_word;
  logic repair_valid;

  always_comb begin
    match_index = '0;
    repair_slot = '0;
    repair_word = '0;
    for (int s = 0; s < SLOTS; s++) begin
      match_index = match_index | ({INDEX_W{lowest_match[s]}} & slot_index[s]);
      repair_slot = repair_slot | ({SLOT_W{lowest_repair[s]}} & SLOT_W'(s));
      repair_word = repair_word | ({WORD_W{lowest_repair[s]}} & slot_repair_word[s]);
    end
  end

  assign repair_valid = |slot_repairable;

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_hit <= 1'b0;
      rsp_index <= '0;
      rsp_uncorrectable <= 1'b0;
      rsp_primary_error <= 1'b0;
      rsp_mirror_error <= 1'b0;
      rsp_repair_valid <= 1'b0;
      rsp_repair_slot <= '0;
      rsp_repair_bucket <= '0;
      rsp_repair_word <= '0;
    end else begin
      rsp_hit <= |slot_match;
      rsp_index <= match_index;
      rsp_uncorrectable <= |slot_uncorrectable;
      rsp_primary_error <= |slot_primary_error;
      rsp_mirror_error <= |slot_mirror_error;
      rsp_repair_valid <= repair_valid;
      rsp_repair_slot <= repair_slot;
      rsp_repair_bucket <= {BUCKET_W{repair_valid}} & bucket_c8;
      rsp_repair_word <= repair_word;
    end
  end

endmodule
