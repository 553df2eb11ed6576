// Counts the cycles in which each SRAM of a way is read, written, retried or scrubbed.
module emt_way_access_count
  import emt_pkg::*;
(
  input logic             clk,
  input logic [SLOTS-1:0] primary_enable,
  input logic             primary_write,
  input logic [SLOTS-1:0] mirror_enable,
  input logic             mirror_write,
  input logic [SLOTS-1:0] mirror_read,      // retry or scrub read, registered with the enable
  input logic [SLOTS-1:0] primary_fail      // retry read, registered with the enable
);

  // COUNTERS
  // A mirror read is a retry when the primary failed, and a scrub read otherwise. A mirror
  // enabled with no write and no read reason is counted as a plain read.
  longint cycles;
  longint primary_reads [SLOTS];
  longint primary_writes [SLOTS];
  longint mirror_reads [SLOTS];
  longint mirror_writes [SLOTS];
  longint mirror_retries [SLOTS];
  longint mirror_scrubs [SLOTS];
  longint mirror_collisions [SLOTS];
  string path;

  initial begin
    path = $sformatf("%m");
    cycles = 0;
    for (int s = 0; s < SLOTS; s++) begin
      primary_reads[s] = 0;
      primary_writes[s] = 0;
      mirror_reads[s] = 0;
      mirror_writes[s] = 0;
      mirror_retries[s] = 0;
      mirror_scrubs[s] = 0;
      mirror_collisions[s] = 0;
    end
  end

  always @(posedge clk) begin
    cycles++;
    for (int s = 0; s < SLOTS; s++) begin
      if (primary_enable[s] && primary_write) begin
        primary_writes[s]++;
      end else if (primary_enable[s]) begin
        primary_reads[s]++;
      end

      if (mirror_enable[s] && mirror_write) begin
        mirror_writes[s]++;
      end else if (mirror_enable[s] && primary_fail[s]) begin
        mirror_retries[s]++;
      end else if (mirror_enable[s] && mirror_read[s]) begin
        mirror_scrubs[s]++;
      end else if (mirror_enable[s]) begin
        mirror_reads[s]++;
      end

      // A write while a read is due takes the word that the read wanted.
      if (mirror_enable[s] && mirror_write && mirror_read[s]) begin
        mirror_collisions[s]++;
      end
    end
  end

  // REPORT
  final begin
    for (int s = 0; s < SLOTS; s++) begin
      $display("ACCESS %s u_sram_p%0d cycles %0d reads %0d writes %0d retries 0 scrubs 0 collisions 0",
               path, s, cycles, primary_reads[s], primary_writes[s]);
      $display("ACCESS %s u_sram_m%0d cycles %0d reads %0d writes %0d retries %0d scrubs %0d collisions %0d",
               path, s, cycles, mirror_reads[s], mirror_writes[s], mirror_retries[s], mirror_scrubs[s],
               mirror_collisions[s]);
    end
  end

endmodule

`ifdef EMT_THREE_SLOTS
bind emt_way_s3 emt_way_access_count u_access_count (
  .clk            (clk),
  .primary_enable (primary_enable),
  .primary_write  (primary_write),
  .mirror_enable  (mirror_enable),
  .mirror_write   (mirror_write),
  .mirror_read    (mirror_read_c6),
  .primary_fail   ({u_slot2.primary_fail_c6, u_slot1.primary_fail_c6, u_slot0.primary_fail_c6})
);
`else
bind emt_way emt_way_access_count u_access_count (
  .clk            (clk),
  .primary_enable (primary_enable),
  .primary_write  (primary_write),
  .mirror_enable  (mirror_enable),
  .mirror_write   (mirror_write),
  .mirror_read    (mirror_read_c6),
  .primary_fail   ({u_slot3.primary_fail_c6, u_slot2.primary_fail_c6, u_slot1.primary_fail_c6, u_slot0.primary_fail_c6})
);
`endif
