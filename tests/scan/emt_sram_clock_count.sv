// Rising edges of one SRAM's clock against those of the core clock while scan_en is high.
module emt_sram_clock_count (
  input logic sram_clk,
  input logic core_clk,
  input logic scan_en
);

  int edges = 0;
  int shift_edges = 0;

  // EDGES
  // Only a rise to a known 1 counts, so a gate whose output goes unknown shows as missing edges.
  always @(posedge sram_clk) begin
    if (sram_clk === 1'b1 && scan_en === 1'b1) begin
      edges++;
    end
  end

  always @(posedge core_clk) begin
    if (core_clk === 1'b1 && scan_en === 1'b1) begin
      shift_edges++;
    end
  end

  // REPORT
  // The line names the SRAM, so the counter's own name is taken off the end of the path.
  final begin
    string path;
    int cut;
    path = $sformatf("%m");
    cut = path.len();
    for (int i = path.len() - 1; i > 0 && cut == path.len(); i--) begin
      if (path.getc(i) == ".") begin
        cut = i;
      end
    end
    $display("SRAM CLOCK %s edges %0d of %0d shift edges", path.substr(0, cut - 1), edges, shift_edges);
  end

endmodule
