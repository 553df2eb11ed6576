// One 256 x 128 single-port SRAM with registered read data, clocked only in cycles that access it.
module emt_sram (
  input  logic         clk,
  input  logic         test_enable, // scan shift clocks the SRAM in every cycle
  input  logic         enable,      // read or write this cycle
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic gated_clk;

  // CLOCK GATE
  // The enable comes from a register of the way, so that it settles early in the cycle
  // ahead of the gate, whose clock leads the flip-flops' as the SRAM's does.
  emt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // MACRO
  fakeram_256x128 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
