// Scan shift through every chain of the placed netlists, with both clocks at the shift period.
`timescale 1ns / 1ps

module emt_scan_tb;

  localparam int CHAINS = 45;
  localparam int LENGTH_LIMIT = 600;
  localparam int SEARCH_MAX = 700;              // longest chain that the search can find
  localparam int COMPARED_MIN = 2 * CHAINS + 128;   // words compared at the longest length
  localparam int CYCLES = SEARCH_MAX + COMPARED_MIN;
  localparam real HALF_PERIOD_NS = 5.0;

  // PORTS
  // Both resets are held inactive, as a tester holds them while the chains shift.
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire lkp_ready;
  wire res_valid;
  wire res_hit;
  wire [15:0] res_index;
  wire [11:0] res_ctx;
  wire res_uncorrectable;
  wire lrn_ready;
  wire lrn_cpl_valid;
  wire [15:0] lrn_cpl;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

`ifdef EMT_THREE_SLOTS
  emt_top_s3 dut (
`elsif EMT_QUAD_OUTLINE
  emt_top_quad dut (
`else
  emt_top dut (
`endif
    .clk               (clk),
    .rst_n             (1'b1),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (1'b1),
    .lkp_valid         (1'b0),
    .lkp_ready         (lkp_ready),
    .lkp_key           (104'd0),
    .lkp_ctx           (12'd0),
    .res_valid         (res_valid),
    .res_hit           (res_hit),
    .res_index         (res_index),
    .res_ctx           (res_ctx),
    .res_uncorrectable (res_uncorrectable),
    .lrn_valid         (1'b0),
    .lrn_ready         (lrn_ready),
    .lrn_cmd           (160'd0),
    .lrn_cpl_valid     (lrn_cpl_valid),
    .lrn_cpl           (lrn_cpl),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_paddr         (12'd0),
    .apb_pwdata        (32'd0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // SRAM CLOCKS
  // Every SRAM gets a counter of its clock's edges in the shift, which prints its line when
  // the run ends. The gate in front of each SRAM must pass every edge while scan_en is high.
  bind fakeram_256x128 emt_sram_clock_count u_clock_count (
    .sram_clk (clk),
    .core_clk (emt_scan_tb.clk),
    .scan_en  (emt_scan_tb.scan_en)
  );

  // CLOCKS
  // Both clocks run in phase at the shift period, since no chain crosses between them.
  always #(HALF_PERIOD_NS) begin
    clk = ~clk;
    apb_pclk = ~apb_pclk;
  end

  // PATTERN
  // A one walks across the chains, then a zero, then random words follow. The walks tell
  // the chains apart, so a chain fed from another chain's input is found as such.
  logic [CHAINS-1:0] pattern [CYCLES + 1];
  logic [CHAINS-1:0] seen [CYCLES + 1];

  // SHIFT
  // Word n enters before rising edge n + 1. The outputs are read at each falling edge, so a
  // chain of L flip-flops shows word n at the falling edge after rising edge n + L.
  initial begin
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      if (cycle < CHAINS) begin
        pattern[cycle] = CHAINS'(1) << cycle;
      end else if (cycle < 2 * CHAINS) begin
        pattern[cycle] = ~(CHAINS'(1) << (cycle - CHAINS));
      end else begin
        pattern[cycle] = {$urandom(), $urandom()};
      end
    end

    scan_in = pattern[0];
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      scan_in = pattern[cycle];
    end
    report_chains();
    $display("SCAN SHIFT END after %0d shifts", CYCLES);
    $finish;
  end

  // Whether scan_out[c] shows the word of scan_in[source], inverted or not, after exactly
  // length shifts, with no unknown bit from then on
  function automatic logic chain_matches(int c, int source, int length, logic inverted);
    for (int cycle = length; cycle <= CYCLES; cycle++) begin
      if (seen[cycle][c] !== (pattern[cycle - length][source] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // LENGTHS
  // The shortest delay at which a chain matches is its length. A chain that does not carry
  // its own scan_in is sought among the other inputs, to show where it is fed from. The
  // outputs before the length are counted as unknown, which in a four-state run shows that
  // the chain started unknown.
  task automatic report_chains();
    for (int c = 0; c < CHAINS; c++) begin
      int found;
      int source;
      logic inverted;
      int unknown;

      found = 0;
      for (int step = 0; step < CHAINS && found == 0; step++) begin
        source = (c + step) % CHAINS;
        for (int length = 1; length <= SEARCH_MAX && found == 0; length++) begin
          for (int polarity = 0; polarity < 2 && found == 0; polarity++) begin
            if (chain_matches(c, source, length, polarity[0])) begin
              found = length;
              inverted = polarity[0];
            end
          end
        end
      end

      unknown = 0;
      for (int cycle = 1; cycle <= (found == 0 ? CYCLES : found - 1); cycle++) begin
        unknown += $isunknown(seen[cycle][c]);
      end

      if (found == 0) begin
        $error("SCAN chain %0d: no shift found within %0d flops, %0d of %0d outputs unknown", c, SEARCH_MAX, unknown, CYCLES);
        continue;
      end
      $display("SCAN chain %0d: %0d flops from scan_in[%0d], %s, %0d outputs unknown before", c, found, source,
               inverted ? "inverted" : "not inverted", unknown);
      if (source != c) begin
        $error("SCAN chain %0d: fed from scan_in[%0d]", c, source);
      end
      if (found > LENGTH_LIMIT) begin
        $error("SCAN chain %0d: %0d flops exceed the limit of %0d", c, found, LENGTH_LIMIT);
      end
    end
  endtask

endmodule
