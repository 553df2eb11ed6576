// Lookup flags, buckets, keys and mirror SRAM controls from the primary read to the response.
module emt_way_pipeline
  import emt_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // cycle 3
  input  logic                lookup_c3,
  input  logic                scrub_c3,
  input  logic [SLOTS-1:0]    write_slots_c3,
  input  logic [BUCKET_W-1:0] bucket_c3,
  input  logic [KEY_W-1:0]    key_c3,

  // clear sweep
  input  logic                sweep_active,
  input  logic [BUCKET_W-1:0] sweep_address,

  // primary check
  output logic                lookup_c4,
  output logic                lookup_c5,
  output logic                scrub_c5,
  output logic [KEY_W-1:0]    key_c5,

  // mirror SRAMs
  output logic [SLOTS-1:0]    mirror_write_select,   // mirrors written in the next cycle
  output logic                mirror_write,
  output logic [BUCKET_W-1:0] mirror_address,
  input  logic [SLOTS-1:0]    mirror_read_c6,

  // mirror check and response
  output logic [KEY_W-1:0]    key_c8,
  output logic [BUCKET_W-1:0] bucket_c8
);

  // LOOKUP FLAGS AND BUCKETS
  logic scrub_c4;
  logic [SLOTS-1:0] write_slots_c4;
  logic [SLOTS-1:0] write_slots_c5;
  logic [BUCKET_W-1:0] bucket_c4;
  logic [BUCKET_W-1:0] bucket_c5;
  logic [BUCKET_W-1:0] bucket_c7;
  logic mirror_needed_c6;
  logic mirror_needed_c7;

  assign mirror_needed_c6 = |mirror_read_c6;

  // These registers have no reset of their own. Each flag takes a reset flag of the cycle
  // before, so all are known from the third edge of the way's reset on, and that reset lasts
  // at least 32 cycles. The buckets are read only with a flag.
  always_ff @(posedge clk) begin
    lookup_c4 <= lookup_c3;
    lookup_c5 <= lookup_c4;
    scrub_c4 <= scrub_c3;
    scrub_c5 <= scrub_c4;
    write_slots_c4 <= write_slots_c3;
    write_slots_c5 <= write_slots_c4;
    mirror_needed_c7 <= mirror_needed_c6;
    bucket_c4 <= bucket_c3;
    bucket_c5 <= bucket_c4;
    bucket_c7 <= mirror_address;
    bucket_c8 <= bucket_c7;
  end

  // MIRROR SRAM CONTROLS
  // The mirror address register is also the bucket of cycle 6. The clear sweep writes the
  // mirrors in the same cycles as the primaries.
  assign mirror_write_select = write_slots_c5 | {SLOTS{sweep_active}};

  always_ff @(posedge clk) begin
    if (reset) begin
      mirror_write <= 1'b0;
      mirror_address <= '0;
    end else begin
      mirror_write <= (|write_slots_c5) | sweep_active;
      mirror_address <= sweep_active ? sweep_address : bucket_c5;
    end
  end

  // KEY PIPELINE
  // Cycles 7 and 8 only load a key when the lookup reads some mirror.
  logic [KEY_W-1:0] key_c4;
  logic [KEY_W-1:0] key_c6;
  logic [KEY_W-1:0] key_c7;

  emt_way_gated_register #(
    .WIDTH (KEY_W)
  ) u_key_c4 (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (lookup_c3),
    .d       (key_c3),
    .q       (key_c4)
  );

  emt_way_gated_register #(
    .WIDTH (KEY_W)
  ) u_key_c5 (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (lookup_c4),
    .d       (key_c4),
    .q       (key_c5)
  );

  emt_way_gated_register #(
    .WIDTH (KEY_W)
  ) u_key_c6 (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (lookup_c5),
    .d       (key_c5),
    .q       (key_c6)
  );

  emt_way_gated_register #(
    .WIDTH (KEY_W)
  ) u_key_c7 (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (mirror_needed_c6),
    .d       (key_c6),
    .q       (key_c7)
  );

  emt_way_gated_register #(
    .WIDTH (KEY_W)
  ) u_key_c8 (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (mirror_needed_c7),
    .d       (key_c7),
    .q       (key_c8)
  );

endmodule
