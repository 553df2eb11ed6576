// Release 1.9's way pipeline against release 1.8's, both driven by the same inputs.
module proof_way_pipeline
  import emt_pkg::*;
(
  input  logic                reset,
  input  logic                scan_en,
  input  logic                lookup_c3,
  input  logic                scrub_c3,
  input  logic [SLOTS-1:0]    write_slots_c3,
  input  logic [BUCKET_W-1:0] bucket_c3,
  input  logic [KEY_W-1:0]    key_c3,
  input  logic                sweep_active,
  input  logic [BUCKET_W-1:0] sweep_address,
  input  logic [SLOTS-1:0]    mirror_read_c6
);

  logic clk;

  proof_clock u_clock (
    .clk (clk)
  );

  // RELEASE 1.9
  logic                new_lookup_c4;
  logic                new_lookup_c5;
  logic                new_scrub_c5;
  logic [KEY_W-1:0]    new_key_c5;
  logic [SLOTS-1:0]    new_mirror_write_select;
  logic                new_mirror_write;
  logic [BUCKET_W-1:0] new_mirror_address;
  logic [KEY_W-1:0]    new_key_c8;
  logic [BUCKET_W-1:0] new_bucket_c8;

  emt_way_pipeline u_new (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .lookup_c3           (lookup_c3),
    .scrub_c3            (scrub_c3),
    .write_slots_c3      (write_slots_c3),
    .bucket_c3           (bucket_c3),
    .key_c3              (key_c3),
    .sweep_active        (sweep_active),
    .sweep_address       (sweep_address),
    .lookup_c4           (new_lookup_c4),
    .lookup_c5           (new_lookup_c5),
    .scrub_c5            (new_scrub_c5),
    .key_c5              (new_key_c5),
    .mirror_write_select (new_mirror_write_select),
    .mirror_write        (new_mirror_write),
    .mirror_address      (new_mirror_address),
    .mirror_read_c6      (mirror_read_c6),
    .key_c8              (new_key_c8),
    .bucket_c8           (new_bucket_c8)
  );

  // RELEASE 1.8
  logic                old_lookup_c4;
  logic                old_lookup_c5;
  logic                old_scrub_c5;
  logic [KEY_W-1:0]    old_key_c5;
  logic [SLOTS-1:0]    old_mirror_write_select;
  logic                old_mirror_write;
  logic [BUCKET_W-1:0] old_mirror_address;
  logic [KEY_W-1:0]    old_key_c8;
  logic                old_lookup_c8;
  logic [BUCKET_W-1:0] old_bucket_c8;

  emt_way_pipeline_release_1_8 u_old (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .lookup_c3           (lookup_c3),
    .scrub_c3            (scrub_c3),
    .write_slots_c3      (write_slots_c3),
    .bucket_c3           (bucket_c3),
    .key_c3              (key_c3),
    .sweep_active        (sweep_active),
    .sweep_address       (sweep_address),
    .lookup_c4           (old_lookup_c4),
    .lookup_c5           (old_lookup_c5),
    .scrub_c5            (old_scrub_c5),
    .key_c5              (old_key_c5),
    .mirror_write_select (old_mirror_write_select),
    .mirror_write        (old_mirror_write),
    .mirror_address      (old_mirror_address),
    .mirror_read_c6      (mirror_read_c6),
    .key_c8              (old_key_c8),
    .lookup_c8           (old_lookup_c8),
    .bucket_c8           (old_bucket_c8)
  );

  // RESET PULSE
  // Edges since the first edge of the latest reset pulse: 0 before the first edge, 1 after the
  // first edge at which reset is high, held at 7. The proof starts before the first edge.
  logic reset_before = 1'b0;
  logic [2:0] pulse_edges = 3'd0;

  always_ff @(posedge clk) begin
    reset_before <= reset;
    if (reset && !reset_before) begin
      pulse_edges <= 3'd1;
    end else if (pulse_edges != 3'd7) begin
      pulse_edges <= pulse_edges + 3'd1;
    end
  end

  // A register without reset of cycle 3 + n may differ in the first n - 1 cycles after a pulse
  // starts. The buckets of cycles 7 and 8 follow the mirror address, which is reset but loads
  // the bucket of cycle 5 once reset falls, so after a pulse of one or two edges they differ
  // for longer. PROOF_SHORT_WINDOW narrows the window of bucket_c8 by one cycle, so the proof
  // must fail.
`ifdef PROOF_SHORT_WINDOW
  localparam logic [2:0] BUCKET_C8_EQUAL_FROM = 3'd5;
`else
  localparam logic [2:0] BUCKET_C8_EQUAL_FROM = 3'd6;
`endif

  // ENVIRONMENT
  // Reset is high at the first edge. The inputs of cycle 3 and the slots' mirror-read flags
  // are registers of the way with the same reset, so they are zero in every cycle that follows
  // an edge at which reset is high.
  always_ff @(posedge clk) begin
    if (pulse_edges == 3'd0) begin
      assume (reset);
    end
    if (reset_before) begin
      assume (!lookup_c3);
      assume (!scrub_c3);
      assume (write_slots_c3 == '0);
      assume (bucket_c3 == '0);
      assume (mirror_read_c6 == '0);
    end
  end

`ifdef PROOF_AFTER_RESET
  // RESET LENGTH
  // Every reset pulse lasts at least RESET_EDGES edges. Three is the least for which the
  // outputs are equal whenever reset is low, and the way's reset lasts at least 32.
`ifdef PROOF_SHORT_RESET
  localparam logic [2:0] RESET_EDGES = 3'd2;
`else
  localparam logic [2:0] RESET_EDGES = 3'd3;
`endif

  always_ff @(posedge clk) begin
    if (reset_before && pulse_edges < RESET_EDGES) begin
      assume (reset);
    end
  end

  always_ff @(posedge clk) begin
    if (pulse_edges >= 3'd1 && !reset) begin
      assert (new_lookup_c4 == old_lookup_c4);
      assert (new_lookup_c5 == old_lookup_c5);
      assert (new_scrub_c5 == old_scrub_c5);
      assert (new_mirror_write_select == old_mirror_write_select);
      assert (new_mirror_write == old_mirror_write);
      assert (new_mirror_address == old_mirror_address);
      assert (new_bucket_c8 == old_bucket_c8);
    end
  end
`endif

  // OUTPUTS
  // Release 1.8's lookup_c8 has no counterpart.
  always_ff @(posedge clk) begin
    if (pulse_edges >= 3'd1) begin
      assert (new_key_c5 == old_key_c5);
      assert (new_key_c8 == old_key_c8);
    end
    if (pulse_edges >= 3'd2) begin
      assert (new_lookup_c4 == old_lookup_c4);
    end
    if (pulse_edges >= 3'd3) begin
      assert (new_lookup_c5 == old_lookup_c5);
      assert (new_scrub_c5 == old_scrub_c5);
      assert (new_mirror_write_select == old_mirror_write_select);
    end
    if (pulse_edges >= 3'd4 || (pulse_edges >= 3'd1 && reset_before)) begin
      assert (new_mirror_write == old_mirror_write);
      assert (new_mirror_address == old_mirror_address);
    end
    if (pulse_edges >= BUCKET_C8_EQUAL_FROM) begin
      assert (new_bucket_c8 == old_bucket_c8);
    end
  end

  // INTERNAL STATE
  // Equal registers make the property inductive.
  always_ff @(posedge clk) begin
    if (pulse_edges >= 3'd1) begin
      assert (u_new.key_c4 == u_old.key_c4);
      assert (u_new.key_c6 == u_old.key_c6);
      assert (u_new.key_c7 == u_old.key_c7);
    end
    if (pulse_edges >= 3'd2) begin
      assert (u_new.scrub_c4 == u_old.scrub_c4);
      assert (u_new.write_slots_c4 == u_old.write_slots_c4);
      assert (u_new.bucket_c4 == u_old.bucket_c4);
      assert (u_new.mirror_needed_c7 == u_old.mirror_needed_c7);
    end
    if (pulse_edges >= 3'd3) begin
      assert (u_new.write_slots_c5 == u_old.write_slots_c5);
      assert (u_new.bucket_c5 == u_old.bucket_c5);
    end
    if (pulse_edges >= 3'd5) begin
      assert (u_new.bucket_c7 == u_old.bucket_c7);
    end
  end

endmodule
