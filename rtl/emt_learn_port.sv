// Learn port: first learn register, credit counter for the learn queue, completion output register.
module emt_learn_port
  import emt_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic core_ready,
  input  logic enable,                      // CTRL.ENABLE
  // learn pins
  input  logic lrn_valid,
  output logic lrn_ready,
  input  logic [CMD_W-1:0] lrn_cmd,
  output logic lrn_cpl_valid,
  output logic [CPL_W-1:0] lrn_cpl,
  // learn station
  output logic command_valid,
  output logic [CMD_TAG_LSB+TAG_W-1:0] command,
  input  logic credit,
  input  logic completion_valid,
  input  logic [CPL_W-1:0] completion
);

  localparam int COMMAND_W = CMD_TAG_LSB + TAG_W;
  localparam int CREDIT_W = 4;              // 0 to LEARN_QUEUE_DEPTH

  logic accept;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;
  logic ready_kept;
  logic ready_taken;
  logic command_clk;
  logic unused_reserved;

  // The reserved command bits are dropped at the first register.
  assign unused_reserved = ^lrn_cmd[CMD_W-1:COMMAND_W];

  // CREDITS
  assign accept = lrn_valid && lrn_ready;

  always_comb begin
    credits_next = credits;
    if (accept && !credit) begin
      credits_next = credits - 1'b1;
    end else if (credit && !accept) begin
      credits_next = credits + 1'b1;
    end
  end

  // lrn_valid arrives late in the cycle, so it only selects between two readies formed ahead.
  assign ready_kept = credits != '0 || credit;
  assign ready_taken = credits > CREDIT_W'(1) || credit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= CREDIT_W'(LEARN_QUEUE_DEPTH);
      lrn_ready <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      credits <= credits_next;
      lrn_ready <= core_ready && enable && (accept ? ready_taken : ready_kept);
      command_valid <= accept;
    end
  end

  // FIRST LEARN REGISTER
  emt_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (accept || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!reset_n) begin
      command <= '0;
    end else begin
      command <= lrn_cmd[COMMAND_W-1:0];
    end
  end

  // COMPLETION OUTPUT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lrn_cpl_valid <= 1'b0;
      lrn_cpl <= '0;
    end else begin
      lrn_cpl_valid <= completion_valid;
      lrn_cpl <= completion_valid ? completion : '0;
    end
  end

endmodule
