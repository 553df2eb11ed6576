// Lookup input register with a one-entry skid buffer for the cycle that a write takes.
module emt_lookup_input
  import emt_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic core_ready,
  input  logic lkp_valid,
  output logic lkp_ready,
  input  logic [KEY_W-1:0] lkp_key,
  input  logic [CTX_W-1:0] lkp_ctx,
  input  logic write_slot,                  // a write takes the issue slot at the next edge
  output logic lookup_valid,
  output logic [KEY_W-1:0] lookup_key,
  output logic [CTX_W-1:0] lookup_ctx
);

  logic accept;
  logic advance;
  logic input_free;
  logic load_input;
  logic load_skid;
  logic skid_valid;
  logic skid_valid_next;
  logic [KEY_W-1:0] skid_key;
  logic [CTX_W-1:0] skid_ctx;
  logic input_clk;
  logic skid_clk;

  // HANDSHAKE
  assign accept = lkp_valid && lkp_ready;
  assign advance = lookup_valid && !write_slot;
  assign input_free = !lookup_valid || advance;
  assign load_input = input_free && (skid_valid || accept);
  assign load_skid = !input_free && accept;
  assign skid_valid_next = load_skid || (skid_valid && !input_free);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      skid_valid <= 1'b0;
      lkp_ready <= 1'b0;
    end else begin
      lookup_valid <= !input_free || skid_valid || accept;
      skid_valid <= skid_valid_next;
      lkp_ready <= core_ready && !skid_valid_next;
    end
  end

  // INPUT REGISTER
  emt_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (load_input || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (!reset_n) begin
      lookup_key <= '0;
      lookup_ctx <= '0;
    end else if (skid_valid) begin
      lookup_key <= skid_key;
      lookup_ctx <= skid_ctx;
    end else begin
      lookup_key <= lkp_key;
      lookup_ctx <= lkp_ctx;
    end
  end

  // SKID BUFFER
  emt_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!reset_n) begin
      skid_key <= '0;
      skid_ctx <= '0;
    end else begin
      skid_key <= lkp_key;
      skid_ctx <= lkp_ctx;
    end
  end

endmodule
