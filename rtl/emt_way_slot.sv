// Read registers, parity checks and primary key compare of one slot, in the slot's pin channel.
module emt_way_slot
  import emt_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // primary copy
  input  logic               lookup_c4,
  input  logic [WORD_W-1:0]  primary_read_data,
  input  logic               lookup_c5,
  input  logic               scrub_c5,
  input  logic [KEY_W-1:0]   key_c5,

  // mirror copy
  input  logic               mirror_write_select,   // mirror written in the next cycle
  output logic               mirror_enable,
  output logic               mirror_read_c6,
  input  logic [WORD_W-1:0]  mirror_read_data,

  // slot result in cycle 8
  output logic               primary_match,
  output logic               primary_error,
  output logic               mirror_error,
  output logic [INDEX_W-1:0] index,
  output logic [WORD_W-1:0]  repair_word    // mirror word after a primary failure
);

  // PRIMARY READ REGISTER
  logic [WORD_W-1:0] primary_word_c5;

  emt_way_gated_register #(
    .WIDTH (WORD_W)
  ) u_primary_word (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (lookup_c4),
    .d       (primary_read_data),
    .q       (primary_word_c5)
  );

  // PRIMARY CHECK
  logic primary_parity_ok;
  logic primary_key_match;
  logic primary_fail;
  logic mirror_read;

  emt_way_check u_primary_check (
    .word      (primary_word_c5),
    .key       (key_c5),
    .parity_ok (primary_parity_ok),
    .key_match (primary_key_match)
  );

  assign primary_fail = lookup_c5 & !primary_parity_ok;
  assign mirror_read = primary_fail | scrub_c5;

  // RETRY AND SLOT FLAGS
  logic primary_fail_c6;
  logic primary_fail_c7;
  logic primary_fail_c8;
  logic primary_match_c6;
  logic primary_match_c7;
  logic primary_match_c8;
  logic mirror_read_c7;
  logic mirror_read_c8;

  always_ff @(posedge clk) begin
    if (reset) begin
      mirror_enable <= 1'b0;
      mirror_read_c6 <= 1'b0;
      mirror_read_c7 <= 1'b0;
      mirror_read_c8 <= 1'b0;
      primary_fail_c6 <= 1'b0;
      primary_fail_c7 <= 1'b0;
      primary_fail_c8 <= 1'b0;
      primary_match_c6 <= 1'b0;
      primary_match_c7 <= 1'b0;
      primary_match_c8 <= 1'b0;
    end else begin
      mirror_enable <= mirror_read | mirror_write_select;
      mirror_read_c6 <= mirror_read;
      mirror_read_c7 <= mirror_read_c6;
      mirror_read_c8 <= mirror_read_c7;
      primary_fail_c6 <= primary_fail;
      primary_fail_c7 <= primary_fail_c6;
      primary_fail_c8 <= primary_fail_c7;
      primary_match_c6 <= lookup_c5 & primary_parity_ok & primary_key_match;
      primary_match_c7 <= primary_match_c6;
      primary_match_c8 <= primary_match_c7;
    end
  end

  // PRIMARY INDEX
  // Beyond cycle 6 the index is only carried for a primary match.
  logic [INDEX_W-1:0] primary_index_c6;
  logic [INDEX_W-1:0] primary_index_c7;
  logic [INDEX_W-1:0] primary_index_c8;

  emt_way_gated_register #(
    .WIDTH (INDEX_W)
  ) u_primary_index_c6 (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (lookup_c5),
    .d       (primary_word_c5[INDEX_LSB +: INDEX_W]),
    .q       (primary_index_c6)
  );

  emt_way_gated_register #(
    .WIDTH (INDEX_W)
  ) u_primary_index_c7 (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (primary_match_c6),
    .d       (primary_index_c6),
    .q       (primary_index_c7)
  );

  emt_way_gated_register #(
    .WIDTH (INDEX_W)
  ) u_primary_index_c8 (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (primary_match_c7),
    .d       (primary_index_c7),
    .q       (primary_index_c8)
  );

  // SCRUB PRIMARY WORD
  // A scrubbing lookup keeps its primary word until cycle 8, where it is the repair word if
  // the mirror fails. Scrubs come every eighth lookup, so no later one overwrites it first.
  logic [WORD_W-1:0] scrub_word_c8;

  emt_way_gated_register #(
    .WIDTH (WORD_W)
  ) u_scrub_word (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (scrub_c5),
    .d       (primary_word_c5),
    .q       (scrub_word_c8)
  );

  // MIRROR READ REGISTER
  logic [WORD_W-1:0] mirror_word_c8;

  emt_way_gated_register #(
    .WIDTH (WORD_W)
  ) u_mirror_word (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (mirror_read_c7),
    .d       (mirror_read_data),
    .q       (mirror_word_c8)
  );

  // MIRROR PARITY
  logic mirror_parity_ok;

  assign mirror_parity_ok = parity(mirror_word_c8[ENTRY_W-1:0]) == mirror_word_c8[PARITY_LSB +: PARITY_W];

  // SLOT RESULT
  // The mirror's key is compared in the merge, on the repair word, so that the pin channel
  // carries only one key.
  assign primary_match = primary_match_c8;
  assign primary_error = primary_fail_c8;
  assign mirror_error = mirror_read_c8 & !mirror_parity_ok;
  assign index = primary_fail_c8 ? mirror_word_c8[INDEX_LSB +: INDEX_W] : primary_index_c8;
  assign repair_word = primary_fail_c8 ? mirror_word_c8 : scrub_word_c8;

endmodule
