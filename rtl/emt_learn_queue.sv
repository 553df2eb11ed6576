// Learn command queue of eight entries, with a credit pulse for every entry freed.
module emt_learn_queue
  import emt_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic push,                        // never when full, the credits prevent it
  input  logic [CMD_TAG_LSB+TAG_W-1:0] push_command,
  input  logic pop,                         // only with head_valid
  output logic head_valid,
  output logic [CMD_TAG_LSB+TAG_W-1:0] head_command,
  output logic credit
);

  localparam int COMMAND_W = CMD_TAG_LSB + TAG_W;
  localparam int POINTER_W = 3;             // LEARN_QUEUE_DEPTH entries

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0] count;
  logic [LEARN_QUEUE_DEPTH-1:0][COMMAND_W-1:0] entries;

  // ENTRIES
  for (genvar i = 0; i < LEARN_QUEUE_DEPTH; i++) begin : gen_entry
    logic entry_clk;
    logic [COMMAND_W-1:0] entry;

    emt_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_pointer == POINTER_W'(i)) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!reset_n) begin
        entry <= '0;
      end else begin
        entry <= push_command;
      end
    end

    assign entries[i] = entry;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end

      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end

      credit <= pop;
    end
  end

  // HEAD
  assign head_valid = count != '0;
  assign head_command = entries[read_pointer];

endmodule
