// Request station in the channel beside one way.
module emt_req_station
  import emt_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic issue_valid,
  input  logic issue_write,
  input  logic [BUCKET_W-1:0] issue_bucket,
  input  logic [KEY_W-1:0] issue_key,
  input  logic issue_scrub,
  input  logic [SLOT_W-1:0] issue_slot,
  input  logic [INDEX_W-1:0] issue_index,
  input  logic issue_entry_valid,
  input  logic [VERSION_W-1:0] issue_version,
  input  logic [1:0] issue_inject,
  output logic req_valid,
  output logic req_write,
  output logic [BUCKET_W-1:0] req_bucket,
  output logic [KEY_W-1:0] req_key,
  output logic req_scrub,
  output logic [SLOT_W-1:0] req_slot,
  output logic [INDEX_W-1:0] req_index,
  output logic req_entry_valid,
  output logic [VERSION_W-1:0] req_version,
  output logic [1:0] req_inject
);

  logic request_clk;

  // VALID
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= issue_valid;
    end
  end

  // REQUEST FIELDS
  // The fields hold their last request while req_valid is low.
  emt_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!reset_n) begin
      req_write <= 1'b0;
      req_bucket <= '0;
      req_key <= '0;
      req_scrub <= 1'b0;
      req_slot <= '0;
      req_index <= '0;
      req_entry_valid <= 1'b0;
      req_version <= '0;
      req_inject <= '0;
    end else begin
      req_write <= issue_write;
      req_bucket <= issue_bucket;
      req_key <= issue_key;
      req_scrub <= issue_scrub;
      req_slot <= issue_slot;
      req_index <= issue_index;
      req_entry_valid <= issue_entry_valid;
      req_version <= issue_version;
      req_inject <= issue_inject;
    end
  end

endmodule
