// Signals of the top-level ports, shared by the testbench module and its sequences.
interface emt_bench_if;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  // LOOKUP AND RESULT
  logic lkp_valid = 1'b0;
  logic lkp_ready;
  logic [103:0] lkp_key = '0;
  logic [11:0] lkp_ctx = '0;
  logic res_valid;
  logic res_hit;
  logic [15:0] res_index;
  logic [11:0] res_ctx;
  logic res_uncorrectable;

  // LEARN
  logic lrn_valid = 1'b0;
  logic lrn_ready;
  logic [159:0] lrn_cmd = '0;
  logic lrn_cpl_valid;
  logic [15:0] lrn_cpl;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
endinterface
