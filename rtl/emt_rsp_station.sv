// Response station in the channel beside one way.
module emt_rsp_station
  import emt_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic rsp_clear_done,
  input  logic response_due,
  input  logic rsp_hit,
  input  logic [INDEX_W-1:0] rsp_index,
  input  logic rsp_uncorrectable,
  input  logic rsp_primary_error,
  input  logic rsp_mirror_error,
  input  logic rsp_repair_valid,
  input  logic [SLOT_W-1:0] rsp_repair_slot,
  input  logic [BUCKET_W-1:0] rsp_repair_bucket,
  input  logic [WORD_W-1:0] rsp_repair_word,
  output logic clear_done,
  output logic hit,
  output logic [INDEX_W-1:0] index,
  output logic uncorrectable,
  output logic primary_error,
  output logic mirror_error,
  output logic repair_valid,
  output logic [SLOT_W-1:0] repair_slot,
  output logic [BUCKET_W-1:0] repair_bucket,
  output logic [WORD_W-1:0] repair_word
);

  logic response_clk;
  logic repair_clk;

  // CLEAR STATUS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= rsp_clear_done;
    end
  end

  // LOOKUP RESPONSE
  // The fields load in the cycle before the one in which the merge takes them, both marked by
  // the context delay line.
  emt_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_due || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!reset_n) begin
      hit <= 1'b0;
      index <= '0;
      uncorrectable <= 1'b0;
      primary_error <= 1'b0;
      mirror_error <= 1'b0;
      repair_valid <= 1'b0;
    end else begin
      hit <= rsp_hit;
      index <= rsp_index;
      uncorrectable <= rsp_uncorrectable;
      primary_error <= rsp_primary_error;
      mirror_error <= rsp_mirror_error;
      repair_valid <= rsp_repair_valid;
    end
  end

  // REPAIR WORD
  emt_clock_gate u_repair_gate (
    .clk         (clk),
    .enable      (rsp_repair_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (repair_clk)
  );

  always_ff @(posedge repair_clk) begin
    if (!reset_n) begin
      repair_slot <= '0;
      repair_bucket <= '0;
      repair_word <= '0;
    end else begin
      repair_slot <= rsp_repair_slot;
      repair_bucket <= rsp_repair_bucket;
      repair_word <= rsp_repair_word;
    end
  end

endmodule
