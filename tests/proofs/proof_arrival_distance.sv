// Release 1.9's top: at most two writes between a lookup's tag and its repair request's arrival.
module proof_arrival_distance
  import emt_pkg::*;
(
  input  logic rst_n,
  input  logic apb_pclk,
  input  logic apb_presetn,
  input  logic lkp_valid,
  input  logic [KEY_W-1:0] lkp_key,
  input  logic [CTX_W-1:0] lkp_ctx,
  input  logic lrn_valid,
  input  logic [CMD_W-1:0] lrn_cmd,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in
);

  logic clk;

  proof_clock u_clock (
    .clk (clk)
  );

  emt_top u_top (
    .clk               (clk),
    .rst_n             (rst_n),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .lkp_valid         (lkp_valid),
    .lkp_ready         (),
    .lkp_key           (lkp_key),
    .lkp_ctx           (lkp_ctx),
    .res_valid         (),
    .res_hit           (),
    .res_index         (),
    .res_ctx           (),
    .res_uncorrectable (),
    .lrn_valid         (lrn_valid),
    .lrn_ready         (),
    .lrn_cmd           (lrn_cmd),
    .lrn_cpl_valid     (),
    .lrn_cpl           (),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (),
    .apb_pready        (),
    .apb_pslverr       (),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          ()
  );

  // ENVIRONMENT
  // The core reset is low at the first edge, and every pulse of it lasts at least 32 edges.
  // Scan is off. The sequencer's write_sent is cut free, and no two writes are sent within
  // eight cycles, which the write sequencer's turn proof shows of the sequencer.
  // PROOF_CLOSE_WRITES allows writes five cycles apart, and the proof must fail. At six cycles
  // apart it still holds.
  localparam int RESET_EDGES = 32;
`ifdef PROOF_CLOSE_WRITES
  localparam logic [2:0] WRITE_GAP = 3'd4;
`else
  localparam logic [2:0] WRITE_GAP = 3'd7;
`endif

  logic [3:0] edges = 4'd0;
  logic [5:0] reset_edges = 6'd0;
  logic [2:0] since_write;

  always_ff @(posedge clk) begin
    if (edges != 4'd15) begin
      edges <= edges + 4'd1;
    end
    if (rst_n) begin
      reset_edges <= 6'd0;
    end else if (reset_edges != 6'(RESET_EDGES)) begin
      reset_edges <= reset_edges + 6'd1;
    end
    if (!u_top.u_repair.reset_n) begin
      since_write <= 3'd7;
    end else if (u_top.u_repair.write_sent) begin
      since_write <= 3'd0;
    end else if (since_write != 3'd7) begin
      since_write <= since_write + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (edges == 4'd0) begin
      assume (!rst_n);
    end
    if (reset_edges != 6'd0 && reset_edges != 6'(RESET_EDGES)) begin
      assume (!rst_n);
    end
    assume (!scan_en);
    if (edges >= 4'd8 && u_top.u_repair.write_sent) begin
      assume (since_write >= WRITE_GAP);
    end
  end

  // ARRIVAL
  // The repair queue proof assumes this at every arrival while the partition is out of reset.
  logic [SEQ_W-1:0] arrive_distance;

  assign arrive_distance = u_top.u_repair.sent_count - u_top.u_repair.arrive_tag;

  always_ff @(posedge clk) begin
    if (edges >= 4'd8 && u_top.u_repair.reset_n && u_top.u_repair.arrive_valid) begin
      assert (arrive_distance <= SEQ_W'(2));
    end
  end

  // COUNTS
  // The issue stage counts the writes that leave the wr_ registers, and a lookup leaves the
  // issue register with that count. With the first reset still held while the edge count runs,
  // these make the property inductive.
  logic counts_running = 1'b0;

  always_ff @(posedge clk) begin
    assert (edges == 4'd15 || reset_edges == 6'(edges));
    counts_running <= u_top.north_reset_n && u_top.u_repair.reset_n && edges >= 4'd8;
    if (counts_running && u_top.north_reset_n && u_top.u_repair.reset_n) begin
      assert (u_top.u_issue.write_count + SEQ_W'(u_top.u_repair.wr_valid) == u_top.u_repair.sent_count);
      if (u_top.u_issue.issue_lookup) begin
        assert (u_top.u_issue.issue_tag == u_top.u_issue.write_count);
      end
    end
  end

endmodule
