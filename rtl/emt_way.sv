// Way partition with four slots (three in the derivative), each a primary and a mirror SRAM with parity retry.
`ifdef EMT_THREE_SLOTS
module emt_way_s3
`else
module emt_way
`endif
  import emt_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [WAY_SCAN_CHAINS-1:0] scan_in,          // chains are stitched in layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [WAY_SCAN_CHAINS-1:0] scan_out,
  output logic                       rsp_clear_done,

  // request
  input  logic                       req_valid,
  input  logic                       req_write,
  input  logic [BUCKET_W-1:0]        req_bucket,
  input  logic [KEY_W-1:0]           req_key,
  input  logic                       req_scrub,
  input  logic [SLOT_W-1:0]          req_slot,
  input  logic [INDEX_W-1:0]         req_index,
  input  logic                       req_entry_valid,
  input  logic [VERSION_W-1:0]       req_version,
  input  logic [1:0]                 req_inject,

  // response
  output logic                       rsp_hit,
  output logic [INDEX_W-1:0]         rsp_index,
  output logic                       rsp_uncorrectable,
  output logic                       rsp_primary_error,
  output logic                       rsp_mirror_error,
  output logic                       rsp_repair_valid,
  output logic [SLOT_W-1:0]          rsp_repair_slot,
  output logic [BUCKET_W-1:0]        rsp_repair_bucket,
  output logic [WORD_W-1:0]          rsp_repair_word
);

  assign scan_out = '0;

  // RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // CLEAR SWEEP
  logic sweep_active;
  logic [BUCKET_W-1:0] sweep_address;

  emt_way_sweep u_sweep (
    .clk           (clk),
    .reset         (reset),
    .sweep_active  (sweep_active),
    .sweep_address (sweep_address),
    .clear_done    (rsp_clear_done)
  );

  // REQUEST REGISTER
  logic [SLOTS-1:0] primary_enable;
  logic primary_write;
  logic [BUCKET_W-1:0] primary_address;
  logic [WORD_W-1:0] primary_write_data;
  logic [WORD_W-1:0] mirror_write_data;
  logic lookup_c3;
  logic scrub_c3;
  logic [SLOTS-1:0] write_slots_c3;
  logic [KEY_W-1:0] key_c3;

  emt_way_request u_request (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .req_valid          (req_valid),
    .req_write          (req_write),
    .req_bucket         (req_bucket),
    .req_key            (req_key),
    .req_scrub          (req_scrub),
    .req_slot           (req_slot),
    .req_index          (req_index),
    .req_entry_valid    (req_entry_valid),
    .req_version        (req_version),
    .req_inject         (req_inject),
    .sweep_active       (sweep_active),
    .sweep_address      (sweep_address),
    .primary_enable     (primary_enable),
    .primary_write      (primary_write),
    .primary_address    (primary_address),
    .primary_write_data (primary_write_data),
    .mirror_write_data  (mirror_write_data),
    .lookup_c3          (lookup_c3),
    .scrub_c3           (scrub_c3),
    .write_slots_c3     (write_slots_c3),
    .key_c3             (key_c3)
  );

  // PIPELINE
  logic lookup_c4;
  logic lookup_c5;
  logic scrub_c5;
  logic [KEY_W-1:0] key_c5;
  logic [SLOTS-1:0] mirror_write_select;
  logic mirror_write;
  logic [BUCKET_W-1:0] mirror_address;
  logic [SLOTS-1:0] mirror_enable;
  logic [SLOTS-1:0] mirror_read_c6;
  logic [KEY_W-1:0] key_c8;
  logic [BUCKET_W-1:0] bucket_c8;

  emt_way_pipeline u_pipeline (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .lookup_c3           (lookup_c3),
    .scrub_c3            (scrub_c3),
    .write_slots_c3      (write_slots_c3),
    .bucket_c3           (primary_address),
    .key_c3              (key_c3),
    .sweep_active        (sweep_active),
    .sweep_address       (sweep_address),
    .lookup_c4           (lookup_c4),
    .lookup_c5           (lookup_c5),
    .scrub_c5            (scrub_c5),
    .key_c5              (key_c5),
    .mirror_write_select (mirror_write_select),
    .mirror_write        (mirror_write),
    .mirror_address      (mirror_address),
    .mirror_read_c6      (mirror_read_c6),
    .key_c8              (key_c8),
    .bucket_c8           (bucket_c8)
  );

  // SLOT RESULTS
  logic [SLOTS-1:0][WORD_W-1:0] primary_read_data;
  logic [SLOTS-1:0][WORD_W-1:0] mirror_read_data;
  logic [SLOTS-1:0] slot_primary_match;
  logic [SLOTS-1:0] slot_primary_error;
  logic [SLOTS-1:0] slot_mirror_error;
  logic [SLOTS-1:0][INDEX_W-1:0] slot_index;
  logic [SLOTS-1:0][WORD_W-1:0] slot_repair_word;

  // Slot s reads primary SRAM 2s and mirror SRAM 2s+1, which face each other across the
  // pin channel that holds u_slot<s>.

  // SLOT 0
  emt_sram u_sram_p0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (primary_enable[0]),
    .write       (primary_write),
    .address     (primary_address),
    .write_data  (primary_write_data),
    .read_data   (primary_read_data[0])
  );

  emt_sram u_sram_m0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (mirror_enable[0]),
    .write       (mirror_write),
    .address     (mirror_address),
    .write_data  (mirror_write_data),
    .read_data   (mirror_read_data[0])
  );

  emt_way_slot u_slot0 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .lookup_c4           (lookup_c4),
    .primary_read_data   (primary_read_data[0]),
    .lookup_c5           (lookup_c5),
    .scrub_c5            (scrub_c5),
    .key_c5              (key_c5),
    .mirror_write_select (mirror_write_select[0]),
    .mirror_enable       (mirror_enable[0]),
    .mirror_read_c6      (mirror_read_c6[0]),
    .mirror_read_data    (mirror_read_data[0]),
    .primary_match       (slot_primary_match[0]),
    .primary_error       (slot_primary_error[0]),
    .mirror_error        (slot_mirror_error[0]),
    .index               (slot_index[0]),
    .repair_word         (slot_repair_word[0])
  );

  // SLOT 1
  emt_sram u_sram_p1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (primary_enable[1]),
    .write       (primary_write),
    .address     (primary_address),
    .write_data  (primary_write_data),
    .read_data   (primary_read_data[1])
  );

  emt_sram u_sram_m1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (mirror_enable[1]),
    .write       (mirror_write),
    .address     (mirror_address),
    .write_data  (mirror_write_data),
    .read_data   (mirror_read_data[1])
  );

  emt_way_slot u_slot1 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .lookup_c4           (lookup_c4),
    .primary_read_data   (primary_read_data[1]),
    .lookup_c5           (lookup_c5),
    .scrub_c5            (scrub_c5),
    .key_c5              (key_c5),
    .mirror_write_select (mirror_write_select[1]),
    .mirror_enable       (mirror_enable[1]),
    .mirror_read_c6      (mirror_read_c6[1]),
    .mirror_read_data    (mirror_read_data[1]),
    .primary_match       (slot_primary_match[1]),
    .primary_error       (slot_primary_error[1]),
    .mirror_error        (slot_mirror_error[1]),
    .index               (slot_index[1]),
    .repair_word         (slot_repair_word[1])
  );

  // SLOT 2
  emt_sram u_sram_p2 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (primary_enable[2]),
    .write       (primary_write),
    .address     (primary_address),
    .write_data  (primary_write_data),
    .read_data   (primary_read_data[2])
  );

  emt_sram u_sram_m2 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (mirror_enable[2]),
    .write       (mirror_write),
    .address     (mirror_address),
    .write_data  (mirror_write_data),
    .read_data   (mirror_read_data[2])
  );

  emt_way_slot u_slot2 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .lookup_c4           (lookup_c4),
    .primary_read_data   (primary_read_data[2]),
    .lookup_c5           (lookup_c5),
    .scrub_c5            (scrub_c5),
    .key_c5              (key_c5),
    .mirror_write_select (mirror_write_select[2]),
    .mirror_enable       (mirror_enable[2]),
    .mirror_read_c6      (mirror_read_c6[2]),
    .mirror_read_data    (mirror_read_data[2]),
    .primary_match       (slot_primary_match[2]),
    .primary_error       (slot_primary_error[2]),
    .mirror_error        (slot_mirror_error[2]),
    .index               (slot_index[2]),
    .repair_word         (slot_repair_word[2])
  );

  // SLOT 3
  // The three-slot derivative has no slot 3.
`ifndef EMT_THREE_SLOTS
  emt_sram u_sram_p3 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (primary_enable[3]),
    .write       (primary_write),
    .address     (primary_address),
    .write_data  (primary_write_data),
    .read_data   (primary_read_data[3])
  );

  emt_sram u_sram_m3 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (mirror_enable[3]),
    .write       (mirror_write),
    .address     (mirror_address),
    .write_data  (mirror_write_data),
    .read_data   (mirror_read_data[3])
  );

  emt_way_slot u_slot3 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .lookup_c4           (lookup_c4),
    .primary_read_data   (primary_read_data[3]),
    .lookup_c5           (lookup_c5),
    .scrub_c5            (scrub_c5),
    .key_c5              (key_c5),
    .mirror_write_select (mirror_write_select[3]),
    .mirror_enable       (mirror_enable[3]),
    .mirror_read_c6      (mirror_read_c6[3]),
    .mirror_read_data    (mirror_read_data[3]),
    .primary_match       (slot_primary_match[3]),
    .primary_error       (slot_primary_error[3]),
    .mirror_error        (slot_mirror_error[3]),
    .index               (slot_index[3]),
    .repair_word         (slot_repair_word[3])
  );
`endif

  // RESPONSE
  emt_way_merge u_merge (
    .clk                (clk),
    .reset              (reset),
    .bucket_c8          (bucket_c8),
    .key_c8             (key_c8),
    .slot_primary_match (slot_primary_match),
    .slot_primary_error (slot_primary_error),
    .slot_mirror_error  (slot_mirror_error),
    .slot_index         (slot_index),
    .slot_repair_word   (slot_repair_word),
    .rsp_hit            (rsp_hit),
    .rsp_index          (rsp_index),
    .rsp_uncorrectable  (rsp_uncorrectable),
    .rsp_primary_error  (rsp_primary_error),
    .rsp_mirror_error   (rsp_mirror_error),
    .rsp_repair_valid   (rsp_repair_valid),
    .rsp_repair_slot    (rsp_repair_slot),
    .rsp_repair_bucket  (rsp_repair_bucket),
    .rsp_repair_word    (rsp_repair_word)
  );

endmodule
