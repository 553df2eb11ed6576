// Clear sweep that writes an empty word to every address after reset.
module emt_way_sweep
  import emt_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  output logic                sweep_active,
  output logic [BUCKET_W-1:0] sweep_address,
  output logic                clear_done
);

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
      clear_done <= 1'b0;
    end else begin
      if (sweep_active) begin
        sweep_address <= sweep_address + 1'b1;
      end

      if (sweep_address == '1) begin
        sweep_active <= 1'b0;
      end

      clear_done <= !sweep_active;
    end
  end

endmodule
