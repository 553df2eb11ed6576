// Request register, write word and primary SRAM controls of one way.
module emt_way_request
  import emt_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // request from the station
  input  logic                 req_valid,
  input  logic                 req_write,
  input  logic [BUCKET_W-1:0]  req_bucket,
  input  logic [KEY_W-1:0]     req_key,
  input  logic                 req_scrub,
  input  logic [SLOT_W-1:0]    req_slot,
  input  logic [INDEX_W-1:0]   req_index,
  input  logic                 req_entry_valid,
  input  logic [VERSION_W-1:0] req_version,
  input  logic [1:0]           req_inject,

  // clear sweep
  input  logic                 sweep_active,
  input  logic [BUCKET_W-1:0]  sweep_address,

  // primary SRAMs
  output logic [SLOTS-1:0]     primary_enable,
  output logic                 primary_write,
  output logic [BUCKET_W-1:0]  primary_address,
  output logic [WORD_W-1:0]    primary_write_data,
  output logic [WORD_W-1:0]    mirror_write_data,

  // cycle 3
  output logic                 lookup_c3,
  output logic                 scrub_c3,
  output logic [SLOTS-1:0]     write_slots_c3,
  output logic [KEY_W-1:0]     key_c3
);

  // REQUEST DECODE
  logic lookup;
  logic write;
  logic [SLOTS-1:0] write_slots;

  assign lookup = req_valid & !req_write;
  assign write = req_valid & req_write;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      write_slots[s] = write & (req_slot == SLOT_W'(s));
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_c3 <= 1'b0;
      scrub_c3 <= 1'b0;
      write_slots_c3 <= '0;
    end else begin
      lookup_c3 <= lookup;
      scrub_c3 <= lookup & req_scrub;
      write_slots_c3 <= write_slots;
    end
  end

  // PRIMARY SRAM CONTROLS
  // The clear sweep writes every primary with the write word, which still holds its reset
  // value of zero.
  always_ff @(posedge clk) begin
    if (reset) begin
      primary_enable <= '0;
      primary_write <= 1'b0;
      primary_address <= '0;
    end else begin
      primary_enable <= {SLOTS{lookup | sweep_active}} | write_slots;
      primary_write <= write | sweep_active;
      primary_address <= sweep_active ? sweep_address : req_bucket;
    end
  end

  // LOOKUP KEY
  emt_way_gated_register #(
    .WIDTH (KEY_W)
  ) u_key (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (lookup),
    .d       (req_key),
    .q       (key_c3)
  );

  // WRITE WORD
  // Writes are at least eight cycles apart, so this register still holds the word when the
  // mirror is written three cycles after the primary.
  logic [ENTRY_W-1:0] request_entry;
  logic [ENTRY_W+1:0] write_word;       // inject bits above the entry
  logic [ENTRY_W-1:0] write_entry;
  logic [1:0] write_inject;
  logic [PARITY_W-1:0] write_parity;

  always_comb begin
    request_entry[KEY_LSB +: KEY_W] = req_key;
    request_entry[INDEX_LSB +: INDEX_W] = req_index;
    request_entry[VALID_BIT] = req_entry_valid;
    request_entry[VERSION_LSB +: VERSION_W] = req_version;
  end

  emt_way_gated_register #(
    .WIDTH (ENTRY_W + 2)
  ) u_write_word (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (write),
    .d       ({req_inject, request_entry}),
    .q       (write_word)
  );

  assign write_entry = write_word[ENTRY_W-1:0];
  assign write_inject = write_word[ENTRY_W +: 2];
  assign write_parity = parity(write_entry);

  // Inject bit 0 flips parity bit 124 of the primary copy, bit 1 that of the mirror copy.
  assign primary_write_data = {write_parity[PARITY_W-1:1], write_parity[0] ^ write_inject[0], write_entry};
  assign mirror_write_data = {write_parity[PARITY_W-1:1], write_parity[0] ^ write_inject[1], write_entry};

endmodule
