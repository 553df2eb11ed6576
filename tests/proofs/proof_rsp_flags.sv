// Release 1.8's top: the two facts about the ways' response flags that the response station proof assumes.
module proof_rsp_flags
  import emt_pkg_release_1_8::*;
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

  emt_top_release_1_8 u_top (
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
  // The core reset is low at the first edge, and every pulse of it lasts at least 32 edges as
  // the specification requires. Scan is off. PROOF_SHORT_RESET allows pulses of one edge, and
  // the proof must fail.
`ifdef PROOF_SHORT_RESET
  localparam int RESET_EDGES = 1;
`else
  localparam int RESET_EDGES = 32;
`endif

  logic [3:0] edges = 4'd0;
  logic [5:0] reset_edges = 6'd0;

  always_ff @(posedge clk) begin
    if (edges != 4'd15) begin
      edges <= edges + 4'd1;
    end
    if (rst_n) begin
      reset_edges <= 6'd0;
    end else if (reset_edges != 6'(RESET_EDGES)) begin
      reset_edges <= reset_edges + 6'd1;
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
  end

  // RESPONSE FLAGS
  // While a way's response station is out of reset, the context delay line's stage of cycle 9
  // equals the way's rsp_valid, and the way sets rsp_repair_valid only with rsp_valid.
  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    always_ff @(posedge clk) begin
      if (edges >= 4'd8 && u_top.way_reset_n[w]) begin
        assert (u_top.u_context_delay.valid_q[7] == u_top.rsp_valid[w]);
        if (u_top.rsp_repair_valid[w]) begin
          assert (u_top.rsp_valid[w]);
        end
      end
    end
  end

endmodule
