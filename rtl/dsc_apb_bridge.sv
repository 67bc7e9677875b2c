// APB bridge

module dsc_apb_bridge (
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        core_reset_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  // APB slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Request into the core, held while it is in flight
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,

  // Status from the core
  input  logic        irq,
  input  logic        active,
  output logic        sts_irq,
  output logic        sts_active
);

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    REQUEST,
    RESPOND
  } bridge_state_t;

  bridge_state_t state;
  logic core_running;
  logic core_stopped;
  logic core_reset_seen;
  logic core_reset;
  logic acknowledge_seen;
  logic irq_seen;
  logic active_seen;
  logic pready_q;
  logic start;
  logic answer;
  logic hold_clk;
  logic read_clk;

  // Raise the core-reset flag with the core's own reset, and drop it two edges
  // after the core has left reset, so that the flag stays set while clk is
  // stopped with the core held in reset
  dsc_reset_sync u_core_reset_flag (
    .clk           (pclk),
    .async_reset_n (core_reset_n),
    .scan_mode     (scan_mode),
    .reset_n       (core_running)
  );

  assign core_stopped = ~core_running;

  // The flag is raised asynchronously, so the transfer state sees it only
  // through a synchronizer. In scan mode the tester drives rst_n directly and
  // the synchronizer is bypassed.
  dsc_sync u_flag_sync (
    .clk (pclk),
    .d   (core_stopped),
    .q   (core_reset_seen)
  );

  assign core_reset = scan_mode ? core_stopped : core_reset_seen;

  // Synchronize the acknowledge and the status
  dsc_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  dsc_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (pclk),
    .d   ({irq, active}),
    .q   ({irq_seen, active_seen})
  );

  // Gate the outputs with the APB reset
  assign apb_pready = pready_q & apb_reset_n;
  assign sts_irq = irq_seen & apb_reset_n;
  assign sts_active = active_seen & apb_reset_n;

  // Start a transfer only with the core out of reset
  assign start = (state == IDLE) & apb_psel & ~core_reset;
  assign answer = (state == REQUEST) & acknowledge_seen & ~core_reset;

  // Transfer state
  // After an APB reset the bridge waits for the acknowledge of a request
  // that was in flight to go low before it starts another one.
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      state <= WAIT_LOW;
      request <= 1'b0;
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end else if (apb_psel && core_reset) begin
            state <= RESPOND;
            pready_q <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end
        IDLE: begin
          if (apb_psel) begin
            state <= core_reset ? RESPOND : REQUEST;
            request <= ~core_reset;
            pready_q <= core_reset;
            apb_pslverr <= core_reset;
          end
        end
        REQUEST: begin
          if (core_reset || acknowledge_seen) begin
            state <= RESPOND;
            request <= 1'b0;
            pready_q <= 1'b1;
            apb_pslverr <= core_reset;
          end
        end
        default: begin
          state <= WAIT_LOW;
          pready_q <= 1'b0;
          apb_pslverr <= 1'b0;
        end
      endcase
    end
  end

  // Hold address, write data and direction for the core
  dsc_clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_address <= apb_paddr[11:2];
    request_write <= apb_pwrite;
    request_data <= apb_pwdata;
  end

  // Take the read data once the acknowledge is seen
  dsc_clock_gate u_read_gate (
    .clk         (pclk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    apb_prdata <= response_data;
  end

  // Check that every answer falls in an access phase
  assert property (@(posedge pclk) disable iff (!apb_reset_n) pready_q |-> apb_psel && apb_penable)
    else $error("APB answer outside an access phase");

  // Check that the request is high only while the bridge waits for the answer
  assert property (@(posedge pclk) disable iff (!apb_reset_n) request |-> state == REQUEST)
    else $error("APB request held outside a transfer");

endmodule
