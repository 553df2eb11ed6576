// APB slave: ID and STATUS, address decode, and the request side of the handshake to the core registers.
module emt_apb_slave (
  input  logic apb_pclk,
  input  logic apb_presetn,                 // asynchronous
  input  logic scan_en,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  // core registers
  output logic core_request,
  output logic [11:0] core_select,          // one-hot: CTRL, SEED0 to SEED3, INJECT, six counters
  output logic core_write,
  output logic [15:0] core_wdata,           // no core register has more bits
  input  logic core_ack,                    // clk domain
  input  logic [31:0] core_rdata,           // held from the core's acknowledge to its next one
  input  logic core_error,                  // held from the core's acknowledge to its next one
  input  logic core_ready                   // clk domain
);

  localparam logic [31:0] ID_VALUE = 32'h454D_5401;

  // The request rises at the fifth edge after capture. The reset synchronizer
  // then shows apb_presetn as sampled at the third edge after capture, so an
  // APB reset up to that edge keeps the access from reaching the core.
  localparam logic [2:0] DELAY_LAST = 3'd4;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DELAY,
    STATE_REQUEST
  } state_t;

  logic reset_n;
  logic ack_synced;
  logic ready_synced;
  logic start;
  logic select_id;
  logic select_status;
  logic [11:0] select;
  logic [31:0] local_rdata;
  logic [2:0] delay;
  logic access_clk;
  logic unused_wdata;
  state_t state;

  assign unused_wdata = ^apb_pwdata[31:16];

  // SYNCHRONIZERS
  emt_sync u_sync_reset (
    .clk (apb_pclk),
    .d   (apb_presetn),
    .q   (reset_n)
  );

  emt_sync u_sync_ack (
    .clk (apb_pclk),
    .d   (core_ack),
    .q   (ack_synced)
  );

  emt_sync u_sync_ready (
    .clk (apb_pclk),
    .d   (core_ready),
    .q   (ready_synced)
  );

  // ADDRESS DECODE
  always_comb begin
    select_id = 1'b0;
    select_status = 1'b0;
    select = '0;
    case (apb_paddr)
      12'h000: select_id = 1'b1;
      12'h004: select_status = 1'b1;
      12'h008: select[0] = 1'b1;
      12'h010: select[1] = 1'b1;
      12'h014: select[2] = 1'b1;
      12'h018: select[3] = 1'b1;
      12'h01C: select[4] = 1'b1;
      12'h020: select[5] = 1'b1;
      12'h040: select[6] = 1'b1;
      12'h044: select[7] = 1'b1;
      12'h048: select[8] = 1'b1;
      12'h04C: select[9] = 1'b1;
      12'h050: select[10] = 1'b1;
      12'h054: select[11] = 1'b1;
      default: select = '0;
    endcase
  end

  always_comb begin
    local_rdata = '0;
    if (!apb_pwrite && select_id) begin
      local_rdata = ID_VALUE;
    end else if (!apb_pwrite && select_status) begin
      local_rdata = {31'd0, ready_synced};
    end
  end

  // ACCESS STATE
  // An access is captured at the first edge with psel and penable high.
  assign start = apb_psel && apb_penable && !apb_pready && state == STATE_IDLE;

  always_ff @(posedge apb_pclk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      delay <= '0;
      core_request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      case (state)
        STATE_IDLE: begin
          delay <= '0;
          if (start && (select_id || select_status)) begin
            apb_pready <= 1'b1;
            apb_prdata <= local_rdata;
          end else if (start && |select && ready_synced) begin
            state <= STATE_DELAY;
          end else if (start) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end

        STATE_DELAY: begin
          if (!ready_synced) begin
            state <= STATE_IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (delay != DELAY_LAST) begin
            delay <= delay + 1'b1;
          end else if (!ack_synced) begin
            state <= STATE_REQUEST;
            core_request <= 1'b1;
          end
        end

        default: begin
          // STATE_REQUEST
          if (!ready_synced) begin
            state <= STATE_IDLE;
            core_request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (ack_synced) begin
            state <= STATE_IDLE;
            core_request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= core_error;
            apb_prdata <= core_write || core_error ? '0 : core_rdata;
          end
        end
      endcase
    end
  end

  // CAPTURED ACCESS
  // Held from capture to the next capture, so the core may sample it once its request is
  // synchronized. No reset, because the core can still see the request for two clk edges
  // after an APB reset clears it.
  emt_clock_gate u_access_gate (
    .clk         (apb_pclk),
    .enable      (start && reset_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    core_select <= select;
    core_write <= apb_pwrite;
    core_wdata <= apb_pwdata[15:0];
  end

endmodule
