// Core reset synchronizer and the registered reset of every partition.
module emt_core_reset
  import emt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,                       // asynchronous
  output logic [WAYS-1:0] way_reset_n,      // way and its stations
  output logic repair_reset_n,
  output logic north_reset_n,               // lookup input, issue, delay line
  output logic south_reset_n,               // merge, result, registers
  output logic learn_reset_n                // learn port and station
);

  logic synced_reset_n;

  // SYNCHRONIZER
  emt_sync u_sync_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (synced_reset_n)
  );

  // DISTRIBUTION REGISTERS
  // Every register here takes the same value; synthesis must keep them apart,
  // because each one stands near the partition that it resets.
  always_ff @(posedge clk) begin
    way_reset_n <= {WAYS{synced_reset_n}};
    repair_reset_n <= synced_reset_n;
    north_reset_n <= synced_reset_n;
    south_reset_n <= synced_reset_n;
    learn_reset_n <= synced_reset_n;
  end

endmodule
