// Probe of the APB bridge's core-reset flag
`timescale 1ns/1ps

module dsc_bridge_probe (
  input logic pclk,
  input logic scan_mode,
  input logic core_reset_n,
  input logic apb_psel,
  input logic apb_penable,
  input logic answering,
  input logic flag
);

  realtime edge_time = -1.0;
  realtime mode_time = -1.0;
  realtime fall_time = -1.0;
  bit fall_in_setup = 1'b0;
  bit split_request = 1'b0;
  bit split_armed = 1'b0;

  // Report the probe to the bench
  initial begin
    dsc_tb.probe_bound = 1'b1;
    split_request = $test$plusargs("split_request");
    if (split_request) $display("bridge probe: request forced high after each core reset caught at a setup edge");
  end

  always @(posedge pclk) edge_time = $realtime;

  always @(scan_mode) mode_time = $realtime;

  // Check that the flag read by the transfer logic changes only at pclk edges outside scan mode
  always @(flag) begin
    if (edge_time >= 0.0 && !scan_mode && $realtime != mode_time && $realtime != edge_time) begin
      dsc_tb.fail($sformatf("the bridge's core-reset flag changed to %b between pclk edges", flag));
    end
    dsc_tb.bridge_flag_changed(flag);
  end

  // Note a core reset that falls in the setup phase of a transfer
  always @(negedge core_reset_n) begin
    fall_time = $realtime;
    fall_in_setup = apb_psel && !apb_penable;
  end

  // Force the request high just after the edge at which the bridge answers a transfer whose setup
  // phase a core reset cut within 10 ps of its end
  // The force is released at once, so the request flop keeps the value until the bridge next assigns it.
  always @(posedge pclk) begin
    if (split_request && fall_in_setup && $realtime > fall_time && $realtime - fall_time < 0.01) begin
      split_armed = 1'b1;
      fall_in_setup = 1'b0;
    end
    if (split_armed) begin
      #0.001;
      if (answering) begin
        force dsc_apb_bridge.request = 1'b1;
        #0.001;
        release dsc_apb_bridge.request;
        split_armed = 1'b0;
        $display("bridge probe: request forced high in RESPOND at %0t ps", $realtime);
      end
    end
  end

endmodule

bind dsc_apb_bridge dsc_bridge_probe u_bridge_probe (
  .pclk         (pclk),
  .scan_mode    (scan_mode),
  .core_reset_n (core_reset_n),
  .apb_psel     (apb_psel),
  .apb_penable  (apb_penable),
  .answering    (state == RESPOND),
  .flag         (core_reset)
);
