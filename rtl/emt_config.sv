// Core register block: the core side of the APB handshake, CTRL, seeds, injection and event counters.
module emt_config
  import emt_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  // APB slave, apb_pclk domain
  input  logic apb_request,
  input  logic [11:0] apb_select,           // one-hot: CTRL, SEED0 to SEED3, INJECT, six counters
  input  logic apb_write,
  input  logic [15:0] apb_wdata,
  output logic core_ack,
  output logic [31:0] core_rdata,
  output logic core_error,
  output logic core_ready,                  // out of reset and every way cleared
  // table status
  input  logic [WAYS-1:0] clear_done,
  // registers
  output logic enable,
  output logic [16*WAYS-1:0] seed,
  output logic [1:0] inject,                // mirror, primary
  // learn writes entering the issue stage
  input  logic wr_valid,
  input  logic wr_learn,
  // events
  input  logic primary_error,
  input  logic mirror_error,
  input  logic uncorrectable,
  input  logic [1:0] lost,
  input  logic evt_repair_written,
  input  logic evt_repair_dropped,
  input  logic evt_repair_lost
);

  localparam int SELECT_CTRL = 0;
  localparam int SELECT_SEED = 1;
  localparam int SELECT_INJECT = 5;
  localparam int SELECT_COUNTER = 6;
  localparam int COUNTERS = 6;

  logic request_synced;
  logic armed;
  logic act;
  logic write_act;
  logic seed_select;
  logic [2:0] inject_q;
  logic [COUNTERS-1:0][2:0] counter_increment;
  logic [COUNTERS-1:0][31:0] counter_value;
  logic [31:0] read_value;

  // SYNCHRONIZER
  emt_sync u_sync_request (
    .clk (clk),
    .d   (apb_request),
    .q   (request_synced)
  );

  // HANDSHAKE
  // A request that was high when this reset ended is ignored until it has been seen low.
  assign act = armed && request_synced && !core_ack && core_ready && reset_n;
  assign write_act = act && apb_write;
  assign seed_select = |apb_select[SELECT_SEED +: WAYS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      if (!request_synced) begin
        armed <= 1'b1;
      end

      if (act) begin
        core_ack <= 1'b1;
      end else if (!request_synced) begin
        core_ack <= 1'b0;
      end
    end
  end

  // RESPONSE
  // Not reset, because the APB slave can still see the acknowledge for two apb_pclk edges
  // after a core reset clears it, and takes these then.
  always_ff @(posedge clk) begin
    if (act) begin
      core_error <= apb_write && seed_select && enable;
      core_rdata <= read_value;
    end
  end

  // CORE READY
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &clear_done;
    end
  end

  // CTRL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
    end else if (write_act && apb_select[SELECT_CTRL] && apb_wdata[0]) begin
      enable <= 1'b1;
    end
  end

  // SEEDS
  for (genvar n = 0; n < WAYS; n++) begin : gen_seed
    logic seed_clk;
    logic [15:0] seed_q;

    emt_clock_gate u_seed_gate (
      .clk         (clk),
      .enable      ((write_act && apb_select[SELECT_SEED + n] && !enable) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (seed_clk)
    );

    always_ff @(posedge seed_clk) begin
      if (!reset_n) begin
        seed_q <= SEED_RESET;
      end else begin
        seed_q <= apb_wdata[15:0];
      end
    end

    assign seed[16*n +: 16] = seed_q;
  end

  // INJECT
  // A register write in the cycle of a learn write wins over the clear that the write causes.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_q <= '0;
    end else if (write_act && apb_select[SELECT_INJECT]) begin
      inject_q <= apb_wdata[2:0];
    end else if (wr_valid && wr_learn && !inject_q[2]) begin
      inject_q[1:0] <= 2'b00;
    end
  end

  assign inject = inject_q[1:0];

  // EVENT COUNTERS
  assign counter_increment[0] = {2'b00, primary_error};
  assign counter_increment[1] = {2'b00, mirror_error};
  assign counter_increment[2] = {2'b00, uncorrectable};
  assign counter_increment[3] = {2'b00, evt_repair_written};
  assign counter_increment[4] = {2'b00, evt_repair_dropped};
  assign counter_increment[5] = {1'b0, lost} + {2'b00, evt_repair_lost};

  for (genvar k = 0; k < COUNTERS; k++) begin : gen_counter
    emt_event_counter u_counter (
      .clk       (clk),
      .reset_n   (reset_n),
      .clear     (write_act && apb_select[SELECT_COUNTER + k]),
      .increment (counter_increment[k]),
      .count     (counter_value[k])
    );
  end

  // READ DATA
  always_comb begin
    read_value = {31'd0, apb_select[SELECT_CTRL] && enable};
    for (int n = 0; n < WAYS; n++) begin
      read_value = read_value | ({32{apb_select[SELECT_SEED + n]}} & {16'd0, seed[16*n +: 16]});
    end
    read_value = read_value | ({32{apb_select[SELECT_INJECT]}} & {29'd0, inject_q});
    for (int k = 0; k < COUNTERS; k++) begin
      read_value = read_value | ({32{apb_select[SELECT_COUNTER + k]}} & counter_value[k]);
    end
  end

endmodule
