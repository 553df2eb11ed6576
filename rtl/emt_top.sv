// Top level of the exact-match table: lookup pipeline, stations, learn port, registers and the five partitions.
// The three-slot derivative and the quad outline are built under cell names of their own,
// so that one library can hold every block.
`ifdef EMT_THREE_SLOTS
  `define EMT_WAY emt_way_s3
`else
  `define EMT_WAY emt_way
`endif

`ifdef EMT_THREE_SLOTS
module emt_top_s3
`elsif EMT_QUAD_OUTLINE
module emt_top_quad
`else
module emt_top
`endif
  import emt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic apb_pclk,
  input  logic apb_presetn,
  // lookups
  input  logic lkp_valid,
  output logic lkp_ready,
  input  logic [KEY_W-1:0] lkp_key,
  input  logic [CTX_W-1:0] lkp_ctx,
  // results
  output logic res_valid,
  output logic res_hit,
  output logic [INDEX_W-1:0] res_index,
  output logic [CTX_W-1:0] res_ctx,
  output logic res_uncorrectable,
  // learn commands
  input  logic lrn_valid,
  output logic lrn_ready,
  input  logic [CMD_W-1:0] lrn_cmd,
  output logic lrn_cpl_valid,
  output logic [CPL_W-1:0] lrn_cpl,
  // registers
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  // scan
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int WAY_SCAN_LSB = 0;
  localparam int REPAIR_SCAN_LSB = WAYS * WAY_SCAN_CHAINS;
  localparam int TOP_SCAN_LSB = REPAIR_SCAN_LSB + REPAIR_SCAN_CHAINS;
  localparam int TOP_SCAN_CHAINS = TOP_CORE_SCAN_CHAINS + TOP_APB_SCAN_CHAINS;
  localparam int COMMAND_W = CMD_TAG_LSB + TAG_W;

  // RESETS
  logic [WAYS-1:0] way_reset_n;
  logic repair_reset_n;
  logic north_reset_n;
  logic south_reset_n;
  logic learn_reset_n;

  // LOOKUP INPUT
  logic lookup_valid;
  logic [KEY_W-1:0] lookup_key;
  logic [CTX_W-1:0] lookup_ctx;

  // ISSUE REGISTER
  logic [WAYS-1:0] issue_valid;
  logic issue_write;
  logic [BUCKET_W*WAYS-1:0] issue_bucket;
  logic [KEY_W-1:0] issue_key;
  logic issue_scrub;
  logic [SLOT_W-1:0] issue_slot;
  logic [INDEX_W-1:0] issue_index;
  logic issue_entry_valid;
  logic [VERSION_W-1:0] issue_version;
  logic [1:0] issue_inject;
  logic issue_lookup;
  logic [CTX_W-1:0] issue_ctx;
  logic [SEQ_W-1:0] issue_tag;

  // WAY REQUESTS
  logic [WAYS-1:0] req_valid;
  logic [WAYS-1:0] req_write;
  logic [BUCKET_W*WAYS-1:0] req_bucket;
  logic [KEY_W*WAYS-1:0] req_key;
  logic [WAYS-1:0] req_scrub;
  logic [SLOT_W*WAYS-1:0] req_slot;
  logic [INDEX_W*WAYS-1:0] req_index;
  logic [WAYS-1:0] req_entry_valid;
  logic [VERSION_W*WAYS-1:0] req_version;
  logic [2*WAYS-1:0] req_inject;

  // WAY RESPONSES
  logic [WAYS-1:0] rsp_clear_done;
  logic [WAYS-1:0] rsp_hit;
  logic [INDEX_W*WAYS-1:0] rsp_index;
  logic [WAYS-1:0] rsp_uncorrectable;
  logic [WAYS-1:0] rsp_primary_error;
  logic [WAYS-1:0] rsp_mirror_error;
  logic [WAYS-1:0] rsp_repair_valid;
  logic [SLOT_W*WAYS-1:0] rsp_repair_slot;
  logic [BUCKET_W*WAYS-1:0] rsp_repair_bucket;
  logic [WORD_W*WAYS-1:0] rsp_repair_word;

  // RESPONSE STATIONS
  logic [WAYS-1:0] station_clear_done;
  logic [WAYS-1:0] station_hit;
  logic [INDEX_W*WAYS-1:0] station_index;
  logic [WAYS-1:0] station_uncorrectable;
  logic [WAYS-1:0] station_primary_error;
  logic [WAYS-1:0] station_mirror_error;
  logic [WAYS-1:0] station_repair_valid;
  logic [SLOT_W*WAYS-1:0] station_repair_slot;
  logic [BUCKET_W*WAYS-1:0] station_repair_bucket;
  logic [WORD_W*WAYS-1:0] station_repair_word;

  // CONTEXT DELAY LINE
  logic delayed_valid;
  logic response_due;
  logic [CTX_W-1:0] delayed_ctx;
  logic [SEQ_W-1:0] delayed_tag;

  // MERGE REGISTER
  logic merge_valid;
  logic merge_hit;
  logic [INDEX_W-1:0] merge_index;
  logic [CTX_W-1:0] merge_ctx;
  logic merge_uncorrectable;
  logic merge_primary_error;
  logic merge_mirror_error;
  logic [1:0] merge_lost;
  logic rep_valid;
  logic [WAY_W-1:0] rep_way;
  logic [BUCKET_W-1:0] rep_bucket;
  logic [SLOT_W-1:0] rep_slot;
  logic [WORD_W-1:0] rep_word;
  logic [SEQ_W-1:0] rep_tag;

  // REPAIR PARTITION
  logic wr_valid;
  logic wr_learn;
  logic [WAY_W-1:0] wr_way;
  logic [BUCKET_W-1:0] wr_bucket;
  logic [SLOT_W-1:0] wr_slot;
  logic [KEY_W-1:0] wr_key;
  logic [INDEX_W-1:0] wr_index;
  logic wr_entry_valid;
  logic [VERSION_W-1:0] wr_version;
  logic repair_lrn_valid;
  logic [CMD_W-1:0] repair_lrn_cmd;
  logic repair_lrn_credit;
  logic repair_cpl_valid;
  logic [CPL_W-1:0] repair_cpl_word;
  logic evt_repair_written;
  logic evt_repair_dropped;
  logic evt_repair_lost;

  // LEARN PATH
  logic command_valid;
  logic [COMMAND_W-1:0] command;
  logic credit;
  logic completion_valid;
  logic [CPL_W-1:0] completion;

  // REGISTERS
  logic core_ready;
  logic enable;
  logic [16*WAYS-1:0] seed;
  logic [1:0] inject;
  logic core_request;
  logic [11:0] core_select;
  logic core_write;
  logic [15:0] core_wdata;
  logic core_ack;
  logic [31:0] core_rdata;
  logic core_error;

  // SCAN
  // The top's own chains are stitched in layout, so their outputs are tied low here.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[TOP_SCAN_LSB +: TOP_SCAN_CHAINS];
  assign scan_out[TOP_SCAN_LSB +: TOP_SCAN_CHAINS] = '0;

  // CORE RESET
  emt_core_reset u_core_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .way_reset_n    (way_reset_n),
    .repair_reset_n (repair_reset_n),
    .north_reset_n  (north_reset_n),
    .south_reset_n  (south_reset_n),
    .learn_reset_n  (learn_reset_n)
  );

  // LOOKUP INPUT AND ISSUE
  emt_lookup_input u_lookup_input (
    .clk          (clk),
    .reset_n      (north_reset_n),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .lkp_valid    (lkp_valid),
    .lkp_ready    (lkp_ready),
    .lkp_key      (lkp_key),
    .lkp_ctx      (lkp_ctx),
    .write_slot   (wr_valid),
    .lookup_valid (lookup_valid),
    .lookup_key   (lookup_key),
    .lookup_ctx   (lookup_ctx)
  );

  emt_issue u_issue (
    .clk               (clk),
    .reset_n           (north_reset_n),
    .scan_en           (scan_en),
    .lookup_valid      (lookup_valid),
    .lookup_key        (lookup_key),
    .lookup_ctx        (lookup_ctx),
    .wr_valid          (wr_valid),
    .wr_learn          (wr_learn),
    .wr_way            (wr_way),
    .wr_bucket         (wr_bucket),
    .wr_slot           (wr_slot),
    .wr_key            (wr_key),
    .wr_index          (wr_index),
    .wr_entry_valid    (wr_entry_valid),
    .wr_version        (wr_version),
    .seed              (seed),
    .inject            (inject),
    .issue_valid       (issue_valid),
    .issue_write       (issue_write),
    .issue_bucket      (issue_bucket),
    .issue_key         (issue_key),
    .issue_scrub       (issue_scrub),
    .issue_slot        (issue_slot),
    .issue_index       (issue_index),
    .issue_entry_valid (issue_entry_valid),
    .issue_version     (issue_version),
    .issue_inject      (issue_inject),
    .issue_lookup      (issue_lookup),
    .issue_ctx         (issue_ctx),
    .issue_tag         (issue_tag)
  );

  // WAY 0
  emt_req_station u_req_station0 (
    .clk               (clk),
    .reset_n           (way_reset_n[0]),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid[0]),
    .issue_write       (issue_write),
    .issue_bucket      (issue_bucket[BUCKET_W*0 +: BUCKET_W]),
    .issue_key         (issue_key),
    .issue_scrub       (issue_scrub),
    .issue_slot        (issue_slot),
    .issue_index       (issue_index),
    .issue_entry_valid (issue_entry_valid),
    .issue_version     (issue_version),
    .issue_inject      (issue_inject),
    .req_valid         (req_valid[0]),
    .req_write         (req_write[0]),
    .req_bucket        (req_bucket[BUCKET_W*0 +: BUCKET_W]),
    .req_key           (req_key[KEY_W*0 +: KEY_W]),
    .req_scrub         (req_scrub[0]),
    .req_slot          (req_slot[SLOT_W*0 +: SLOT_W]),
    .req_index         (req_index[INDEX_W*0 +: INDEX_W]),
    .req_entry_valid   (req_entry_valid[0]),
    .req_version       (req_version[VERSION_W*0 +: VERSION_W]),
    .req_inject        (req_inject[2*0 +: 2])
  );

  `EMT_WAY u_way0 (
    .clk               (clk),
    .rst_n             (way_reset_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[WAY_SCAN_LSB + WAY_SCAN_CHAINS*0 +: WAY_SCAN_CHAINS]),
    .scan_out          (scan_out[WAY_SCAN_LSB + WAY_SCAN_CHAINS*0 +: WAY_SCAN_CHAINS]),
    .rsp_clear_done    (rsp_clear_done[0]),
    .req_valid         (req_valid[0]),
    .req_write         (req_write[0]),
    .req_bucket        (req_bucket[BUCKET_W*0 +: BUCKET_W]),
    .req_key           (req_key[KEY_W*0 +: KEY_W]),
    .req_scrub         (req_scrub[0]),
    .req_slot          (req_slot[SLOT_W*0 +: SLOT_W]),
    .req_index         (req_index[INDEX_W*0 +: INDEX_W]),
    .req_entry_valid   (req_entry_valid[0]),
    .req_version       (req_version[VERSION_W*0 +: VERSION_W]),
    .req_inject        (req_inject[2*0 +: 2]),
    .rsp_hit           (rsp_hit[0]),
    .rsp_index         (rsp_index[INDEX_W*0 +: INDEX_W]),
    .rsp_uncorrectable (rsp_uncorrectable[0]),
    .rsp_primary_error (rsp_primary_error[0]),
    .rsp_mirror_error  (rsp_mirror_error[0]),
    .rsp_repair_valid  (rsp_repair_valid[0]),
    .rsp_repair_slot   (rsp_repair_slot[SLOT_W*0 +: SLOT_W]),
    .rsp_repair_bucket (rsp_repair_bucket[BUCKET_W*0 +: BUCKET_W]),
    .rsp_repair_word   (rsp_repair_word[WORD_W*0 +: WORD_W])
  );

  emt_rsp_station u_rsp_station0 (
    .clk               (clk),
    .reset_n           (way_reset_n[0]),
    .scan_en           (scan_en),
    .rsp_clear_done    (rsp_clear_done[0]),
    .response_due      (response_due),
    .rsp_hit           (rsp_hit[0]),
    .rsp_index         (rsp_index[INDEX_W*0 +: INDEX_W]),
    .rsp_uncorrectable (rsp_uncorrectable[0]),
    .rsp_primary_error (rsp_primary_error[0]),
    .rsp_mirror_error  (rsp_mirror_error[0]),
    .rsp_repair_valid  (rsp_repair_valid[0]),
    .rsp_repair_slot   (rsp_repair_slot[SLOT_W*0 +: SLOT_W]),
    .rsp_repair_bucket (rsp_repair_bucket[BUCKET_W*0 +: BUCKET_W]),
    .rsp_repair_word   (rsp_repair_word[WORD_W*0 +: WORD_W]),
    .clear_done        (station_clear_done[0]),
    .hit               (station_hit[0]),
    .index             (station_index[INDEX_W*0 +: INDEX_W]),
    .uncorrectable     (station_uncorrectable[0]),
    .primary_error     (station_primary_error[0]),
    .mirror_error      (station_mirror_error[0]),
    .repair_valid      (station_repair_valid[0]),
    .repair_slot       (station_repair_slot[SLOT_W*0 +: SLOT_W]),
    .repair_bucket     (station_repair_bucket[BUCKET_W*0 +: BUCKET_W]),
    .repair_word       (station_repair_word[WORD_W*0 +: WORD_W])
  );

  // WAY 1
  emt_req_station u_req_station1 (
    .clk               (clk),
    .reset_n           (way_reset_n[1]),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid[1]),
    .issue_write       (issue_write),
    .issue_bucket      (issue_bucket[BUCKET_W*1 +: BUCKET_W]),
    .issue_key         (issue_key),
    .issue_scrub       (issue_scrub),
    .issue_slot        (issue_slot),
    .issue_index       (issue_index),
    .issue_entry_valid (issue_entry_valid),
    .issue_version     (issue_version),
    .issue_inject      (issue_inject),
    .req_valid         (req_valid[1]),
    .req_write         (req_write[1]),
    .req_bucket        (req_bucket[BUCKET_W*1 +: BUCKET_W]),
    .req_key           (req_key[KEY_W*1 +: KEY_W]),
    .req_scrub         (req_scrub[1]),
    .req_slot          (req_slot[SLOT_W*1 +: SLOT_W]),
    .req_index         (req_index[INDEX_W*1 +: INDEX_W]),
    .req_entry_valid   (req_entry_valid[1]),
    .req_version       (req_version[VERSION_W*1 +: VERSION_W]),
    .req_inject        (req_inject[2*1 +: 2])
  );

  `EMT_WAY u_way1 (
    .clk               (clk),
    .rst_n             (way_reset_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[WAY_SCAN_LSB + WAY_SCAN_CHAINS*1 +: WAY_SCAN_CHAINS]),
    .scan_out          (scan_out[WAY_SCAN_LSB + WAY_SCAN_CHAINS*1 +: WAY_SCAN_CHAINS]),
    .rsp_clear_done    (rsp_clear_done[1]),
    .req_valid         (req_valid[1]),
    .req_write         (req_write[1]),
    .req_bucket        (req_bucket[BUCKET_W*1 +: BUCKET_W]),
    .req_key           (req_key[KEY_W*1 +: KEY_W]),
    .req_scrub         (req_scrub[1]),
    .req_slot          (req_slot[SLOT_W*1 +: SLOT_W]),
    .req_index         (req_index[INDEX_W*1 +: INDEX_W]),
    .req_entry_valid   (req_entry_valid[1]),
    .req_version       (req_version[VERSION_W*1 +: VERSION_W]),
    .req_inject        (req_inject[2*1 +: 2]),
    .rsp_hit           (rsp_hit[1]),
    .rsp_index         (rsp_index[INDEX_W*1 +: INDEX_W]),
    .rsp_uncorrectable (rsp_uncorrectable[1]),
    .rsp_primary_error (rsp_primary_error[1]),
    .rsp_mirror_error  (rsp_mirror_error[1]),
    .rsp_repair_valid  (rsp_repair_valid[1]),
    .rsp_repair_slot   (rsp_repair_slot[SLOT_W*1 +: SLOT_W]),
    .rsp_repair_bucket (rsp_repair_bucket[BUCKET_W*1 +: BUCKET_W]),
    .rsp_repair_word   (rsp_repair_word[WORD_W*1 +: WORD_W])
  );

  emt_rsp_station u_rsp_station1 (
    .clk               (clk),
    .reset_n           (way_reset_n[1]),
    .scan_en           (scan_en),
    .rsp_clear_done    (rsp_clear_done[1]),
    .response_due      (response_due),
    .rsp_hit           (rsp_hit[1]),
    .rsp_index         (rsp_index[INDEX_W*1 +: INDEX_W]),
    .rsp_uncorrectable (rsp_uncorrectable[1]),
    .rsp_primary_error (rsp_primary_error[1]),
    .rsp_mirror_error  (rsp_mirror_error[1]),
    .rsp_repair_valid  (rsp_repair_valid[1]),
    .rsp_repair_slot   (rsp_repair_slot[SLOT_W*1 +: SLOT_W]),
    .rsp_repair_bucket (rsp_repair_bucket[BUCKET_W*1 +: BUCKET_W]),
    .rsp_repair_word   (rsp_repair_word[WORD_W*1 +: WORD_W]),
    .clear_done        (station_clear_done[1]),
    .hit               (station_hit[1]),
    .index             (station_index[INDEX_W*1 +: INDEX_W]),
    .uncorrectable     (station_uncorrectable[1]),
    .primary_error     (station_primary_error[1]),
    .mirror_error      (station_mirror_error[1]),
    .repair_valid      (station_repair_valid[1]),
    .repair_slot       (station_repair_slot[SLOT_W*1 +: SLOT_W]),
    .repair_bucket     (station_repair_bucket[BUCKET_W*1 +: BUCKET_W]),
    .repair_word       (station_repair_word[WORD_W*1 +: WORD_W])
  );

  // WAY 2
  emt_req_station u_req_station2 (
    .clk               (clk),
    .reset_n           (way_reset_n[2]),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid[2]),
    .issue_write       (issue_write),
    .issue_bucket      (issue_bucket[BUCKET_W*2 +: BUCKET_W]),
    .issue_key         (issue_key),
    .issue_scrub       (issue_scrub),
    .issue_slot        (issue_slot),
    .issue_index       (issue_index),
    .issue_entry_valid (issue_entry_valid),
    .issue_version     (issue_version),
    .issue_inject      (issue_inject),
    .req_valid         (req_valid[2]),
    .req_write         (req_write[2]),
    .req_bucket        (req_bucket[BUCKET_W*2 +: BUCKET_W]),
    .req_key           (req_key[KEY_W*2 +: KEY_W]),
    .req_scrub         (req_scrub[2]),
    .req_slot          (req_slot[SLOT_W*2 +: SLOT_W]),
    .req_index         (req_index[INDEX_W*2 +: INDEX_W]),
    .req_entry_valid   (req_entry_valid[2]),
    .req_version       (req_version[VERSION_W*2 +: VERSION_W]),
    .req_inject        (req_inject[2*2 +: 2])
  );

  `EMT_WAY u_way2 (
    .clk               (clk),
    .rst_n             (way_reset_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[WAY_SCAN_LSB + WAY_SCAN_CHAINS*2 +: WAY_SCAN_CHAINS]),
    .scan_out          (scan_out[WAY_SCAN_LSB + WAY_SCAN_CHAINS*2 +: WAY_SCAN_CHAINS]),
    .rsp_clear_done    (rsp_clear_done[2]),
    .req_valid         (req_valid[2]),
    .req_write         (req_write[2]),
    .req_bucket        (req_bucket[BUCKET_W*2 +: BUCKET_W]),
    .req_key           (req_key[KEY_W*2 +: KEY_W]),
    .req_scrub         (req_scrub[2]),
    .req_slot          (req_slot[SLOT_W*2 +: SLOT_W]),
    .req_index         (req_index[INDEX_W*2 +: INDEX_W]),
    .req_entry_valid   (req_entry_valid[2]),
    .req_version       (req_version[VERSION_W*2 +: VERSION_W]),
    .req_inject        (req_inject[2*2 +: 2]),
    .rsp_hit           (rsp_hit[2]),
    .rsp_index         (rsp_index[INDEX_W*2 +: INDEX_W]),
    .rsp_uncorrectable (rsp_uncorrectable[2]),
    .rsp_primary_error (rsp_primary_error[2]),
    .rsp_mirror_error  (rsp_mirror_error[2]),
    .rsp_repair_valid  (rsp_repair_valid[2]),
    .rsp_repair_slot   (rsp_repair_slot[SLOT_W*2 +: SLOT_W]),
    .rsp_repair_bucket (rsp_repair_bucket[BUCKET_W*2 +: BUCKET_W]),
    .rsp_repair_word   (rsp_repair_word[WORD_W*2 +: WORD_W])
  );

  emt_rsp_station u_rsp_station2 (
    .clk               (clk),
    .reset_n           (way_reset_n[2]),
    .scan_en           (scan_en),
    .rsp_clear_done    (rsp_clear_done[2]),
    .response_due      (response_due),
    .rsp_hit           (rsp_hit[2]),
    .rsp_index         (rsp_index[INDEX_W*2 +: INDEX_W]),
    .rsp_uncorrectable (rsp_uncorrectable[2]),
    .rsp_primary_error (rsp_primary_error[2]),
    .rsp_mirror_error  (rsp_mirror_error[2]),
    .rsp_repair_valid  (rsp_repair_valid[2]),
    .rsp_repair_slot   (rsp_repair_slot[SLOT_W*2 +: SLOT_W]),
    .rsp_repair_bucket (rsp_repair_bucket[BUCKET_W*2 +: BUCKET_W]),
    .rsp_repair_word   (rsp_repair_word[WORD_W*2 +: WORD_W]),
    .clear_done        (station_clear_done[2]),
    .hit               (station_hit[2]),
    .index             (station_index[INDEX_W*2 +: INDEX_W]),
    .uncorrectable     (station_uncorrectable[2]),
    .primary_error     (station_primary_error[2]),
    .mirror_error      (station_mirror_error[2]),
    .repair_valid      (station_repair_valid[2]),
    .repair_slot       (station_repair_slot[SLOT_W*2 +: SLOT_W]),
    .repair_bucket     (station_repair_bucket[BUCKET_W*2 +: BUCKET_W]),
    .repair_word       (station_repair_word[WORD_W*2 +: WORD_W])
  );

  // WAY 3
  emt_req_station u_req_station3 (
    .clk               (clk),
    .reset_n           (way_reset_n[3]),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid[3]),
    .issue_write       (issue_write),
    .issue_bucket      (issue_bucket[BUCKET_W*3 +: BUCKET_W]),
    .issue_key         (issue_key),
    .issue_scrub       (issue_scrub),
    .issue_slot        (issue_slot),
    .issue_index       (issue_index),
    .issue_entry_valid (issue_entry_valid),
    .issue_version     (issue_version),
    .issue_inject      (issue_inject),
    .req_valid         (req_valid[3]),
    .req_write         (req_write[3]),
    .req_bucket        (req_bucket[BUCKET_W*3 +: BUCKET_W]),
    .req_key           (req_key[KEY_W*3 +: KEY_W]),
    .req_scrub         (req_scrub[3]),
    .req_slot          (req_slot[SLOT_W*3 +: SLOT_W]),
    .req_index         (req_index[INDEX_W*3 +: INDEX_W]),
    .req_entry_valid   (req_entry_valid[3]),
    .req_version       (req_version[VERSION_W*3 +: VERSION_W]),
    .req_inject        (req_inject[2*3 +: 2])
  );

  `EMT_WAY u_way3 (
    .clk               (clk),
    .rst_n             (way_reset_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[WAY_SCAN_LSB + WAY_SCAN_CHAINS*3 +: WAY_SCAN_CHAINS]),
    .scan_out          (scan_out[WAY_SCAN_LSB + WAY_SCAN_CHAINS*3 +: WAY_SCAN_CHAINS]),
    .rsp_clear_done    (rsp_clear_done[3]),
    .req_valid         (req_valid[3]),
    .req_write         (req_write[3]),
    .req_bucket        (req_bucket[BUCKET_W*3 +: BUCKET_W]),
    .req_key           (req_key[KEY_W*3 +: KEY_W]),
    .req_scrub         (req_scrub[3]),
    .req_slot          (req_slot[SLOT_W*3 +: SLOT_W]),
    .req_index         (req_index[INDEX_W*3 +: INDEX_W]),
    .req_entry_valid   (req_entry_valid[3]),
    .req_version       (req_version[VERSION_W*3 +: VERSION_W]),
    .req_inject        (req_inject[2*3 +: 2]),
    .rsp_hit           (rsp_hit[3]),
    .rsp_index         (rsp_index[INDEX_W*3 +: INDEX_W]),
    .rsp_uncorrectable (rsp_uncorrectable[3]),
    .rsp_primary_error (rsp_primary_error[3]),
    .rsp_mirror_error  (rsp_mirror_error[3]),
    .rsp_repair_valid  (rsp_repair_valid[3]),
    .rsp_repair_slot   (rsp_repair_slot[SLOT_W*3 +: SLOT_W]),
    .rsp_repair_bucket (rsp_repair_bucket[BUCKET_W*3 +: BUCKET_W]),
    .rsp_repair_word   (rsp_repair_word[WORD_W*3 +: WORD_W])
  );

  emt_rsp_station u_rsp_station3 (
    .clk               (clk),
    .reset_n           (way_reset_n[3]),
    .scan_en           (scan_en),
    .rsp_clear_done    (rsp_clear_done[3]),
    .response_due      (response_due),
    .rsp_hit           (rsp_hit[3]),
    .rsp_index         (rsp_index[INDEX_W*3 +: INDEX_W]),
    .rsp_uncorrectable (rsp_uncorrectable[3]),
    .rsp_primary_error (rsp_primary_error[3]),
    .rsp_mirror_error  (rsp_mirror_error[3]),
    .rsp_repair_valid  (rsp_repair_valid[3]),
    .rsp_repair_slot   (rsp_repair_slot[SLOT_W*3 +: SLOT_W]),
    .rsp_repair_bucket (rsp_repair_bucket[BUCKET_W*3 +: BUCKET_W]),
    .rsp_repair_word   (rsp_repair_word[WORD_W*3 +: WORD_W]),
    .clear_done        (station_clear_done[3]),
    .hit               (station_hit[3]),
    .index             (station_index[INDEX_W*3 +: INDEX_W]),
    .uncorrectable     (station_uncorrectable[3]),
    .primary_error     (station_primary_error[3]),
    .mirror_error      (station_mirror_error[3]),
    .repair_valid      (station_repair_valid[3]),
    .repair_slot       (station_repair_slot[SLOT_W*3 +: SLOT_W]),
    .repair_bucket     (station_repair_bucket[BUCKET_W*3 +: BUCKET_W]),
    .repair_word       (station_repair_word[WORD_W*3 +: WORD_W])
  );

  // RESULT PATH
  emt_context_delay u_context_delay (
    .clk          (clk),
    .reset_n      (north_reset_n),
    .issue_lookup (issue_lookup),
    .issue_ctx    (issue_ctx),
    .issue_tag    (issue_tag),
    .response_due (response_due),
    .lookup_valid (delayed_valid),
    .lookup_ctx   (delayed_ctx),
    .lookup_tag   (delayed_tag)
  );

  emt_hit_merge u_hit_merge (
    .clk                 (clk),
    .reset_n             (south_reset_n),
    .scan_en             (scan_en),
    .lookup_valid        (delayed_valid),
    .lookup_ctx          (delayed_ctx),
    .lookup_tag          (delayed_tag),
    .hit                 (station_hit),
    .index               (station_index),
    .uncorrectable       (station_uncorrectable),
    .primary_error       (station_primary_error),
    .mirror_error        (station_mirror_error),
    .repair_valid        (station_repair_valid),
    .repair_slot         (station_repair_slot),
    .repair_bucket       (station_repair_bucket),
    .repair_word         (station_repair_word),
    .merge_valid         (merge_valid),
    .merge_hit           (merge_hit),
    .merge_index         (merge_index),
    .merge_ctx           (merge_ctx),
    .merge_uncorrectable (merge_uncorrectable),
    .merge_primary_error (merge_primary_error),
    .merge_mirror_error  (merge_mirror_error),
    .merge_lost          (merge_lost),
    .rep_valid           (rep_valid),
    .rep_way             (rep_way),
    .rep_bucket          (rep_bucket),
    .rep_slot            (rep_slot),
    .rep_word            (rep_word),
    .rep_tag             (rep_tag)
  );

  emt_result u_result (
    .clk                 (clk),
    .reset_n             (south_reset_n),
    .merge_valid         (merge_valid),
    .merge_hit           (merge_hit),
    .merge_index         (merge_index),
    .merge_ctx           (merge_ctx),
    .merge_uncorrectable (merge_uncorrectable),
    .res_valid           (res_valid),
    .res_hit             (res_hit),
    .res_index           (res_index),
    .res_ctx             (res_ctx),
    .res_uncorrectable   (res_uncorrectable)
  );

  // REPAIR PARTITION
  emt_repair u_repair (
    .clk                (clk),
    .rst_n              (repair_reset_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[REPAIR_SCAN_LSB +: REPAIR_SCAN_CHAINS]),
    .scan_out           (scan_out[REPAIR_SCAN_LSB +: REPAIR_SCAN_CHAINS]),
    .lrn_valid          (repair_lrn_valid),
    .lrn_cmd            (repair_lrn_cmd),
    .lrn_credit         (repair_lrn_credit),
    .cpl_valid          (repair_cpl_valid),
    .cpl_word           (repair_cpl_word),
    .cfg_seed           (seed),
    .wr_valid           (wr_valid),
    .wr_learn           (wr_learn),
    .wr_way             (wr_way),
    .wr_bucket          (wr_bucket),
    .wr_slot            (wr_slot),
    .wr_key             (wr_key),
    .wr_index           (wr_index),
    .wr_entry_valid     (wr_entry_valid),
    .wr_version         (wr_version),
    .rep_valid          (rep_valid),
    .rep_way            (rep_way),
    .rep_bucket         (rep_bucket),
    .rep_slot           (rep_slot),
    .rep_word           (rep_word),
    .rep_tag            (rep_tag),
    .evt_repair_written (evt_repair_written),
    .evt_repair_dropped (evt_repair_dropped),
    .evt_repair_lost    (evt_repair_lost)
  );

  // LEARN PORT AND STATION
  emt_learn_port u_learn_port (
    .clk              (clk),
    .reset_n          (learn_reset_n),
    .core_ready       (core_ready),
    .enable           (enable),
    .lrn_valid        (lrn_valid),
    .lrn_ready        (lrn_ready),
    .lrn_cmd          (lrn_cmd),
    .lrn_cpl_valid    (lrn_cpl_valid),
    .lrn_cpl          (lrn_cpl),
    .command_valid    (command_valid),
    .command          (command),
    .credit           (credit),
    .completion_valid (completion_valid),
    .completion       (completion)
  );

  emt_learn_station u_learn_station (
    .clk              (clk),
    .reset_n          (learn_reset_n),
    .scan_en          (scan_en),
    .command_valid    (command_valid),
    .command          (command),
    .credit           (credit),
    .completion_valid (completion_valid),
    .completion       (completion),
    .lrn_valid        (repair_lrn_valid),
    .lrn_cmd          (repair_lrn_cmd),
    .lrn_credit       (repair_lrn_credit),
    .cpl_valid        (repair_cpl_valid),
    .cpl_word         (repair_cpl_word)
  );

  // REGISTERS
  emt_config u_config (
    .clk                (clk),
    .reset_n            (south_reset_n),
    .scan_en            (scan_en),
    .apb_request        (core_request),
    .apb_select         (core_select),
    .apb_write          (core_write),
    .apb_wdata          (core_wdata),
    .core_ack           (core_ack),
    .core_rdata         (core_rdata),
    .core_error         (core_error),
    .core_ready         (core_ready),
    .clear_done         (station_clear_done),
    .enable             (enable),
    .seed               (seed),
    .inject             (inject),
    .wr_valid           (wr_valid),
    .wr_learn           (wr_learn),
    .primary_error      (merge_primary_error),
    .mirror_error       (merge_mirror_error),
    .uncorrectable      (merge_uncorrectable),
    .lost               (merge_lost),
    .evt_repair_written (evt_repair_written),
    .evt_repair_dropped (evt_repair_dropped),
    .evt_repair_lost    (evt_repair_lost)
  );

  emt_apb_slave u_apb_slave (
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .scan_en      (scan_en),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .core_request (core_request),
    .core_select  (core_select),
    .core_write   (core_write),
    .core_wdata   (core_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata),
    .core_error   (core_error),
    .core_ready   (core_ready)
  );

endmodule

`undef EMT_WAY
