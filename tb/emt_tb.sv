// Top-level testbench: clocks, the design and the object that runs the selected test.
`timescale 1ns / 1ps

module emt_tb;
  import emt_bench_pkg::*;

  emt_bench_if bus ();

  logic scan_en = 1'b0;
  logic [emt_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  wire [emt_pkg::SCAN_CHAINS-1:0] scan_out;

  // INPUT COPY
  // The sequences write the ports through a virtual interface, and Verilator does not
  // re-evaluate the design's combinational logic on such writes. The inputs are therefore
  // copied at each falling edge of clk, which comes before the next rising edge of either
  // clock for every drive delay that the sequences use.
  logic drive_rst_n;
  logic drive_apb_presetn;
  logic drive_lkp_valid;
  logic [103:0] drive_lkp_key;
  logic [11:0] drive_lkp_ctx;
  logic drive_lrn_valid;
  logic [159:0] drive_lrn_cmd;
  logic drive_apb_psel;
  logic drive_apb_penable;
  logic drive_apb_pwrite;
  logic [11:0] drive_apb_paddr;
  logic [31:0] drive_apb_pwdata;

  always @(negedge bus.clk) begin
    drive_rst_n = bus.rst_n;
    drive_apb_presetn = bus.apb_presetn;
    drive_lkp_valid = bus.lkp_valid;
    drive_lkp_key = bus.lkp_key;
    drive_lkp_ctx = bus.lkp_ctx;
    drive_lrn_valid = bus.lrn_valid;
    drive_lrn_cmd = bus.lrn_cmd;
    drive_apb_psel = bus.apb_psel;
    drive_apb_penable = bus.apb_penable;
    drive_apb_pwrite = bus.apb_pwrite;
    drive_apb_paddr = bus.apb_paddr;
    drive_apb_pwdata = bus.apb_pwdata;
  end

  // DESIGN
  // The build's defines choose the top: the three-slot derivative, the quad outline or the strip.
`ifdef EMT_THREE_SLOTS
  emt_top_s3 dut (
`elsif EMT_QUAD_OUTLINE
  emt_top_quad dut (
`else
  emt_top dut (
`endif
    .clk               (bus.clk),
    .rst_n             (drive_rst_n),
    .apb_pclk          (bus.apb_pclk),
    .apb_presetn       (drive_apb_presetn),
    .lkp_valid         (drive_lkp_valid),
    .lkp_ready         (bus.lkp_ready),
    .lkp_key           (drive_lkp_key),
    .lkp_ctx           (drive_lkp_ctx),
    .res_valid         (bus.res_valid),
    .res_hit           (bus.res_hit),
    .res_index         (bus.res_index),
    .res_ctx           (bus.res_ctx),
    .res_uncorrectable (bus.res_uncorrectable),
    .lrn_valid         (drive_lrn_valid),
    .lrn_ready         (bus.lrn_ready),
    .lrn_cmd           (drive_lrn_cmd),
    .lrn_cpl_valid     (bus.lrn_cpl_valid),
    .lrn_cpl           (bus.lrn_cpl),
    .apb_psel          (drive_apb_psel),
    .apb_penable       (drive_apb_penable),
    .apb_pwrite        (drive_apb_pwrite),
    .apb_paddr         (drive_apb_paddr),
    .apb_pwdata        (drive_apb_pwdata),
    .apb_prdata        (bus.apb_prdata),
    .apb_pready        (bus.apb_pready),
    .apb_pslverr       (bus.apb_pslverr),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // CLOCKS
  // The first half period is rounded down to the picosecond so that the full period stays exact.
  initial begin
    real period_ns;
    real high;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high) bus.clk = 1'b1;
      #(period_ns - high) bus.clk = 1'b0;
    end
  end

  initial begin
    real period_ns;
    period_ns = 4.0;
    void'($value$plusargs("apb_ns=%f", period_ns));
    #0.37;
    forever begin
      #(period_ns / 2.0) bus.apb_pclk = 1'b1;
      #(period_ns / 2.0) bus.apb_pclk = 1'b0;
    end
  end

  // TEST
  initial begin
    emt_bench bench;
    bench = new(bus);
    bench.start();
  end

endmodule
