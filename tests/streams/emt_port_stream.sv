// Writes every port of the top at each rising edge of its two clocks, one file per clock.
module emt_port_stream
  import emt_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic apb_pclk,
  input logic apb_presetn,
  input logic lkp_valid,
  input logic lkp_ready,
  input logic [KEY_W-1:0] lkp_key,
  input logic [CTX_W-1:0] lkp_ctx,
  input logic res_valid,
  input logic res_hit,
  input logic [INDEX_W-1:0] res_index,
  input logic [CTX_W-1:0] res_ctx,
  input logic res_uncorrectable,
  input logic lrn_valid,
  input logic lrn_ready,
  input logic [CMD_W-1:0] lrn_cmd,
  input logic lrn_cpl_valid,
  input logic [CPL_W-1:0] lrn_cpl,
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic [31:0] apb_prdata,
  input logic apb_pready,
  input logic apb_pslverr,
  input logic scan_en,
  input logic [SCAN_CHAINS-1:0] scan_in,
  input logic [SCAN_CHAINS-1:0] scan_out
);

  int core_file;
  int apb_file;
  string core_path;
  string apb_path;

  // FILES
  // Each line holds the values at the edge, before the registers behind it take their new
  // values. The first line names the columns.
  initial begin
    if (!$value$plusargs("stream_core=%s", core_path) || !$value$plusargs("stream_apb=%s", apb_path)) begin
      $fatal(1, "STREAM no +stream_core= or +stream_apb= file given");
    end
    core_file = $fopen(core_path, "w");
    apb_file = $fopen(apb_path, "w");
    if (core_file == 0 || apb_file == 0) begin
      $fatal(1, "STREAM cannot open %s or %s", core_path, apb_path);
    end
    $fwrite(core_file, "cycle rst_n apb_presetn lkp_valid lkp_ready lkp_key lkp_ctx res_valid res_hit res_index");
    $fwrite(core_file, " res_ctx res_uncorrectable lrn_valid lrn_ready lrn_cmd lrn_cpl_valid lrn_cpl apb_psel");
    $fwrite(core_file, " apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr scan_en");
    $fwrite(core_file, " scan_in scan_out\n");
    $fwrite(apb_file, "cycle apb_presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata");
    $fwrite(apb_file, " apb_pready apb_pslverr\n");
  end

  final begin
    $fclose(core_file);
    $fclose(apb_file);
  end

  // CORE CLOCK
  // Lines start at the first edge with rst_n high after an edge with it low.
  logic core_reset_seen = 1'b0;
  logic core_started = 1'b0;
  longint core_cycle = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && core_reset_seen) begin
      core_started = 1'b1;
    end
    if (rst_n === 1'b0) begin
      core_reset_seen = 1'b1;
    end
    if (core_started) begin
      $fwrite(core_file, "%0d %h %h %h %h %h %h %h %h %h", core_cycle, rst_n, apb_presetn, lkp_valid, lkp_ready,
              lkp_key, lkp_ctx, res_valid, res_hit, res_index);
      $fwrite(core_file, " %h %h %h %h %h %h %h %h", res_ctx, res_uncorrectable, lrn_valid, lrn_ready, lrn_cmd,
              lrn_cpl_valid, lrn_cpl, apb_psel);
      $fwrite(core_file, " %h %h %h %h %h %h %h %h", apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata,
              apb_pready, apb_pslverr, scan_en);
      $fwrite(core_file, " %h %h\n", scan_in, scan_out);
      core_cycle++;
    end
  end

  // APB CLOCK
  logic apb_reset_seen = 1'b0;
  logic apb_started = 1'b0;
  longint apb_cycle = 0;

  always @(posedge apb_pclk) begin
    if (apb_presetn === 1'b1 && apb_reset_seen) begin
      apb_started = 1'b1;
    end
    if (apb_presetn === 1'b0) begin
      apb_reset_seen = 1'b1;
    end
    if (apb_started) begin
      $fwrite(apb_file, "%0d %h %h %h %h %h %h %h %h %h\n", apb_cycle, apb_presetn, apb_psel, apb_penable, apb_pwrite,
              apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr);
      apb_cycle++;
    end
  end

endmodule

`ifdef EMT_THREE_SLOTS
bind emt_top_s3 emt_port_stream u_port_stream (.*);
`else
bind emt_top emt_port_stream u_port_stream (.*);
`endif
