// Parity check and key compare of one SRAM word.
module emt_way_check
  import emt_pkg::*;
(
  input  logic [WORD_W-1:0] word,
  input  logic [KEY_W-1:0]  key,
  output logic              parity_ok,
  output logic              key_match     // valid bit set and key field equal
);

  localparam int GROUP_W = WORD_W / PARITY_W;

  // PARITY GROUPS
  // Group g holds word bits g, g+4 and so on, which ends with parity bit 124+g.
  logic [PARITY_W-1:0][GROUP_W-1:0] group_bits;
  logic [PARITY_W-1:0] group_error;

  always_comb begin
    for (int g = 0; g < PARITY_W; g++) begin
      for (int i = 0; i < GROUP_W; i++) begin
        group_bits[g][i] = word[PARITY_W * i + g];
      end
    end
  end

  always_comb begin
    for (int g = 0; g < PARITY_W; g++) begin
      group_error[g] = ^group_bits[g];
    end
  end

  assign parity_ok = !(|group_error);

  // KEY COMPARE
  assign key_match = word[VALID_BIT] & (word[KEY_LSB +: KEY_W] == key);

endmodule
