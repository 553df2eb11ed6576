// Learn station between the learn port and the repair partition, carrying commands, credits and completions.
module emt_learn_station
  import emt_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  // learn port
  input  logic command_valid,
  input  logic [CMD_TAG_LSB+TAG_W-1:0] command,
  output logic credit,
  output logic completion_valid,
  output logic [CPL_W-1:0] completion,
  // repair partition
  output logic lrn_valid,
  output logic [CMD_W-1:0] lrn_cmd,
  input  logic lrn_credit,
  input  logic cpl_valid,
  input  logic [CPL_W-1:0] cpl_word
);

  localparam int COMMAND_W = CMD_TAG_LSB + TAG_W;

  logic command_clk;
  logic [COMMAND_W-1:0] command_q;

  // COMMAND
  emt_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

`ifdef EMT_THREE_SLOTS
  // A table of three slots takes a command that names slot 3, as its slot or as a move's
  // old slot, as one with the reserved opcode. The write sequencer rejects it, and no write
  // reaches an SRAM that the ways lack.
  localparam logic [1:0] OP_RESERVED = 2'd3;

  logic slot_missing;

  assign slot_missing = command[CMD_SLOT_LSB +: SLOT_W] == SLOT_W'(SLOTS)
                        || (command[CMD_OPCODE_LSB +: 2] == OP_MOVE && command[CMD_OLD_SLOT_LSB +: SLOT_W] == SLOT_W'(SLOTS));

  always_ff @(posedge command_clk) begin
    if (!reset_n) begin
      command_q <= '0;
    end else if (slot_missing) begin
      command_q <= {command[COMMAND_W-1:CMD_OPCODE_LSB+2], OP_RESERVED, command[CMD_OPCODE_LSB-1:0]};
    end else begin
      command_q <= command;
    end
  end
`else
  always_ff @(posedge command_clk) begin
    if (!reset_n) begin
      command_q <= '0;
    end else begin
      command_q <= command;
    end
  end
`endif

  assign lrn_cmd = {{(CMD_W - COMMAND_W){1'b0}}, command_q};

  // VALID, CREDIT AND COMPLETION
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lrn_valid <= 1'b0;
      credit <= 1'b0;
      completion_valid <= 1'b0;
      completion <= '0;
    end else begin
      lrn_valid <= command_valid;
      credit <= lrn_credit;
      completion_valid <= cpl_valid;
      completion <= cpl_word;
    end
  end

endmodule
