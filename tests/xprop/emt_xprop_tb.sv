// Four-state run from an unknown start, in which every output of emt_top must be known once its reset has acted.
`timescale 1ns / 1ps

module emt_xprop_tb;
  import emt_pkg::*;

  // CLOCKS
  // The first half period is rounded down to the picosecond so that the full period stays exact.
  localparam real CLK_NS = 0.833;
  localparam real CLK_HIGH_NS = 0.416;
  localparam real APB_NS = 4.0;
  localparam real APB_PHASE_NS = 0.37;
  localparam real RESET_PHASE_NS = 0.2;         // resets move between clock edges

  // LIMITS FROM THE SPECIFICATION
  localparam int CORE_RESET_CYCLES = 32;        // shortest rst_n, in clk cycles
  localparam int APB_RESET_CYCLES = 4;          // shortest apb_presetn, in apb_pclk cycles
  localparam int CORE_HOLD_EDGE = 6;            // clk edge after rst_n falls from which the outputs are held
  localparam int SWEEP_CYCLES_MAX = 300;        // lkp_ready rises by then after rst_n rises
  localparam int LATENCY_MAX = 18;

  // RUN
  localparam int POWER_UP_CYCLES = 3;
  localparam int LOOKUPS = 10;                  // the eighth also reads every mirror
  localparam int APB_WAIT_MAX = 40;
  localparam int REPORT_MAX = 20;
  localparam real TIME_LIMIT_NS = 2000.0;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_PRIMARY_ERRORS = 12'h040;
  localparam logic [11:0] ADDRESS_MIRROR_ERRORS = 12'h044;
  localparam logic [11:0] ADDRESS_UNCORRECTABLE = 12'h048;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b1;
  logic lkp_valid = 1'b0;
  wire lkp_ready;
  logic [KEY_W-1:0] lkp_key = '0;
  logic [CTX_W-1:0] lkp_ctx = '0;
  wire res_valid;
  wire res_hit;
  wire [INDEX_W-1:0] res_index;
  wire [CTX_W-1:0] res_ctx;
  wire res_uncorrectable;
  logic lrn_valid = 1'b0;
  wire lrn_ready;
  logic [CMD_W-1:0] lrn_cmd = '0;
  wire lrn_cpl_valid;
  wire [CPL_W-1:0] lrn_cpl;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

`ifdef EMT_THREE_SLOTS
  emt_top_s3 dut (
`elsif EMT_QUAD_OUTLINE
  emt_top_quad dut (
`else
  emt_top dut (
`endif
    .clk               (clk),
    .rst_n             (rst_n),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .lkp_valid         (lkp_valid),
    .lkp_ready         (lkp_ready),
    .lkp_key           (lkp_key),
    .lkp_ctx           (lkp_ctx),
    .res_valid         (res_valid),
    .res_hit           (res_hit),
    .res_index         (res_index),
    .res_ctx           (res_ctx),
    .res_uncorrectable (res_uncorrectable),
    .lrn_valid         (lrn_valid),
    .lrn_ready         (lrn_ready),
    .lrn_cmd           (lrn_cmd),
    .lrn_cpl_valid     (lrn_cpl_valid),
    .lrn_cpl           (lrn_cpl),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // CLOCK GENERATORS
  initial begin
    forever begin
      #(CLK_HIGH_NS) clk = 1'b1;
      #(CLK_NS - CLK_HIGH_NS) clk = 1'b0;
    end
  end

  initial begin
    #(APB_PHASE_NS);
    forever begin
      #(APB_NS / 2.0) apb_pclk = 1'b1;
      #(APB_NS / 2.0) apb_pclk = 1'b0;
    end
  end

  // EDGE COUNTS
  logic core_reset_seen = 1'b0;
  logic apb_reset_seen = 1'b0;
  int core_edge = 0;                            // clk edges since rst_n fell
  int apb_edge = 0;                             // apb_pclk edges since apb_presetn fell

  always @(posedge clk) begin
    if (core_reset_seen) begin
      core_edge++;
    end
  end

  always @(posedge apb_pclk) begin
    if (apb_reset_seen) begin
      apb_edge++;
    end
  end

  // UNKNOWN OUTPUTS
  // The specification holds the valid and ready outputs low from the sixth clk edge after rst_n
  // falls, and zeroes every data output while its valid is low, so all core outputs are checked
  // from that edge. The APB outputs are checked from the last edge of the shortest APB reset.
  // Each output is sampled at the falling edge of its clock.
  int unknown_count = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int results = 0;
  int completions = 0;
  int apb_completions = 0;

  function automatic void note_unknown(string name, logic unknown, int edge_count, string clock_name, string reset_name);
    if (unknown) begin
      unknown_count++;
      if (unknown_count <= REPORT_MAX) begin
        $error("XPROP X %s at %0.3f ns, %s edge %0d after %s fell", name, $realtime, clock_name, edge_count, reset_name);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (core_reset_seen && core_edge >= CORE_HOLD_EDGE) begin
      core_samples++;
      note_unknown("lkp_ready", $isunknown(lkp_ready), core_edge, "clk", "rst_n");
      note_unknown("res_valid", $isunknown(res_valid), core_edge, "clk", "rst_n");
      note_unknown("res_hit", $isunknown(res_hit), core_edge, "clk", "rst_n");
      note_unknown("res_index", $isunknown(res_index), core_edge, "clk", "rst_n");
      note_unknown("res_ctx", $isunknown(res_ctx), core_edge, "clk", "rst_n");
      note_unknown("res_uncorrectable", $isunknown(res_uncorrectable), core_edge, "clk", "rst_n");
      note_unknown("lrn_ready", $isunknown(lrn_ready), core_edge, "clk", "rst_n");
      note_unknown("lrn_cpl_valid", $isunknown(lrn_cpl_valid), core_edge, "clk", "rst_n");
      note_unknown("lrn_cpl", $isunknown(lrn_cpl), core_edge, "clk", "rst_n");
      if (res_valid === 1'b1) begin
        results++;
      end
      if (lrn_cpl_valid === 1'b1) begin
        completions++;
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_reset_seen && apb_edge >= APB_RESET_CYCLES) begin
      apb_samples++;
      note_unknown("apb_pready", $isunknown(apb_pready), apb_edge, "apb_pclk", "apb_presetn");
      note_unknown("apb_pslverr", $isunknown(apb_pslverr), apb_edge, "apb_pclk", "apb_presetn");
      note_unknown("apb_prdata", $isunknown(apb_prdata), apb_edge, "apb_pclk", "apb_presetn");
      if (apb_pready === 1'b1) begin
        apb_completions++;
      end
    end
  end

  // APB READ
  // Signals change at the falling edge. The access ends at the rising edge that samples apb_pready high.
  task automatic apb_read(input logic [11:0] address, input string name);
    int waits;
    logic [31:0] data;
    logic error;

    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge apb_pclk);
    apb_penable = 1'b1;

    waits = 0;
    do begin
      @(negedge apb_pclk);
      waits++;
      if (waits > APB_WAIT_MAX) begin
        $fatal(1, "XPROP cannot run: read of %s had no apb_pready in %0d cycles", name, APB_WAIT_MAX);
      end
    end while (apb_pready !== 1'b1);

    data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;

    $display("XPROP read %s = 0x%08h, apb_pslverr %b", name, data, error);
    if (error !== 1'b0) begin
      $fatal(1, "XPROP cannot run: read of %s did not complete without error", name);
    end
  endtask

  // RESETS AND TRAFFIC
  initial begin
    int cycles;
    int accepted;

    // POWER-UP STATE
    // Before the first clock edge every register must still be unknown.
    #(RESET_PHASE_NS);
    if (!($isunknown(lkp_ready) && $isunknown(res_valid) && $isunknown(lrn_ready) &&
          $isunknown(lrn_cpl_valid) && $isunknown(apb_pready) && $isunknown(apb_pslverr))) begin
      $fatal(1, "XPROP cannot run: the control outputs are known before the first clock edge, so the run did not start from X");
    end
    repeat (POWER_UP_CYCLES) @(posedge clk);
    #(RESET_PHASE_NS);

    // BOTH RESETS AT THEIR SHORTEST
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    core_reset_seen = 1'b1;
    apb_reset_seen = 1'b1;
    fork
      #(CORE_RESET_CYCLES * CLK_NS) rst_n = 1'b1;
      #(APB_RESET_CYCLES * APB_NS) apb_presetn = 1'b1;
    join
    $display("XPROP rst_n rose at %0.3f ns after %0d clk edges low", $realtime, core_edge);

    // CLEAR SWEEP
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
      if (cycles > SWEEP_CYCLES_MAX) begin
        $fatal(1, "XPROP cannot run: lkp_ready did not rise within %0d cycles after rst_n rose", SWEEP_CYCLES_MAX);
      end
    end while (lkp_ready !== 1'b1);
    $display("XPROP lkp_ready rose %0d cycles after rst_n rose", cycles);

    // LOOKUPS
    // The table is empty after the sweep, so every lookup reads swept words.
    accepted = 0;
    cycles = 0;
    lkp_valid = 1'b1;
    lkp_key = {8{13'h1A5B}};
    lkp_ctx = '0;
    while (accepted < LOOKUPS) begin
      @(posedge clk);
      if (lkp_ready === 1'b1) begin
        accepted++;
      end
      @(negedge clk);
      cycles++;
      if (cycles > 2 * LOOKUPS) begin
        $fatal(1, "XPROP cannot run: %0d of %0d lookups accepted", accepted, LOOKUPS);
      end
      lkp_key = {8{13'h1A5B + 13'(accepted)}};
      lkp_ctx = CTX_W'(accepted);
    end
    lkp_valid = 1'b0;
    lkp_key = '0;
    lkp_ctx = '0;

    repeat (LATENCY_MAX) @(negedge clk);
    if (results != LOOKUPS) begin
      $fatal(1, "XPROP cannot run: %0d results for %0d lookups", results, LOOKUPS);
    end

    // REGISTER READS
    apb_read(ADDRESS_ID, "ID");
    apb_read(ADDRESS_PRIMARY_ERRORS, "PRIMARY_ERRORS");
    apb_read(ADDRESS_MIRROR_ERRORS, "MIRROR_ERRORS");
    apb_read(ADDRESS_UNCORRECTABLE, "UNCORRECTABLE");
    repeat (4) @(negedge apb_pclk);

    // VERDICT
    $display("XPROP checked %0d clk cycles from clk edge %0d after rst_n fell (%0d with res_valid high, %0d with lrn_cpl_valid high)",
             core_samples, CORE_HOLD_EDGE, results, completions);
    $display("XPROP checked %0d apb_pclk cycles from apb_pclk edge %0d after apb_presetn fell (%0d with apb_pready high)",
             apb_samples, APB_RESET_CYCLES, apb_completions);
    if (unknown_count != 0) begin
      $fatal(1, "XPROP FAIL: %0d unknown output samples", unknown_count);
    end
    $display("XPROP PASS");
    $finish;
  end

  initial begin
    #(TIME_LIMIT_NS);
    $fatal(1, "XPROP cannot run: time limit of %0.0f ns reached", TIME_LIMIT_NS);
  end

endmodule
