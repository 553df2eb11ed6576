// Sizes, field positions and hash polynomials of the exact-match table.
package emt_pkg;

  // TABLE GEOMETRY
  localparam int WAYS = 4;
`ifdef EMT_THREE_SLOTS
  localparam int SLOTS = 3;                     // three-slot derivative
`else
  localparam int SLOTS = 4;
`endif
  localparam int BUCKETS = 256;
  localparam int BUCKET_W = 8;
  localparam int SLOT_W = 2;
  localparam int WAY_W = 2;

  // ENTRY FIELDS
  localparam int KEY_W = 104;
  localparam int INDEX_W = 16;
  localparam int VERSION_W = 3;
  localparam int CTX_W = 12;
  localparam int ENTRY_W = 124;                 // key, index, valid, version
  localparam int PARITY_W = 4;
  localparam int WORD_W = ENTRY_W + PARITY_W;   // SRAM word

  localparam int KEY_LSB = 0;
  localparam int INDEX_LSB = 104;
  localparam int VALID_BIT = 120;
  localparam int VERSION_LSB = 121;
  localparam int PARITY_LSB = 124;

  // LEARN COMMAND AND COMPLETION
  localparam int CMD_W = 160;
  localparam int CPL_W = 16;
  localparam int TAG_W = 12;

  localparam int CMD_KEY_LSB = 0;
  localparam int CMD_INDEX_LSB = 104;
  localparam int CMD_VERSION_LSB = 120;
  localparam int CMD_WAY_LSB = 123;
  localparam int CMD_SLOT_LSB = 125;
  localparam int CMD_OLD_VERSION_LSB = 127;
  localparam int CMD_OLD_WAY_LSB = 130;
  localparam int CMD_OLD_SLOT_LSB = 132;
  localparam int CMD_OPCODE_LSB = 134;
  localparam int CMD_TAG_LSB = 136;

  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_DELETE = 2'd1;
  localparam logic [1:0] OP_MOVE = 2'd2;

  localparam logic [3:0] CPL_DONE = 4'd0;
  localparam logic [3:0] CPL_REJECTED = 4'd1;

  // WRITE ORDERING
  localparam int SEQ_W = 6;                     // write sequence numbers and lookup tags
  localparam int HAZARD_DEPTH = 12;
  localparam int WRITE_SPACING = 8;             // at most one write in any 8 cycles
  localparam int LEARN_QUEUE_DEPTH = 8;
  localparam int REPAIR_QUEUE_DEPTH = 8;
  localparam int SCRUB_INTERVAL = 8;            // every eighth lookup also checks the mirrors

  // SCAN CHAINS PER LEVEL
  localparam int WAY_SCAN_CHAINS = 8;
  localparam int REPAIR_SCAN_CHAINS = 6;
  localparam int TOP_CORE_SCAN_CHAINS = 6;
  localparam int TOP_APB_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = WAYS * WAY_SCAN_CHAINS + REPAIR_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_APB_SCAN_CHAINS;

  // HASH
  localparam logic [15:0] CRC_POLY [WAYS] = '{16'h1021, 16'h8005, 16'h8BB7, 16'h3D65};
  localparam logic [15:0] SEED_RESET = 16'hFFFF;

  // Key bits are taken from bit 103 down to bit 0, with no reflection and no final inversion.
  function automatic logic [15:0] crc16(input logic [KEY_W-1:0] key, input logic [15:0] seed, input logic [15:0] poly);
    logic [15:0] crc;
    logic feedback;
    crc = seed;
    for (int b = KEY_W - 1; b >= 0; b--) begin
      feedback = crc[15] ^ key[b];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ poly;
      end
    end
    return crc;
  endfunction

  // Parity group g covers entry bits g, g+4, g+8 and so on, so adjacent bits fall in different groups.
  function automatic logic [PARITY_W-1:0] parity(input logic [ENTRY_W-1:0] entry);
    logic [PARITY_W-1:0] groups;
    groups = '0;
    for (int i = 0; i < ENTRY_W; i++) begin
      groups[i % PARITY_W] = groups[i % PARITY_W] ^ entry[i];
    end
    return groups;
  endfunction

endpackage
