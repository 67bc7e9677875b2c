// Testbench harness of the die-shift compensator

  // Clocks and ports
  // The including bench declares rst_n, presetn, scan_en and scan_mode before it, with its own levels at time 0.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [63:0] cmd_data = '0;
  logic src_valid = 1'b0;
  logic src_ready;
  logic [255:0] src_data = '0;
  logic pix_valid;
  logic [127:0] pix_data;
  logic pix_overflow;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic sts_irq;
  logic sts_active;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dsc dut (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .src_valid    (src_valid),
    .src_ready    (src_ready),
    .src_data     (src_data),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_overflow (pix_overflow),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .sts_irq      (sts_irq),
    .sts_active   (sts_active),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clock control
  // Clearing clk_running stops clk low after its current high phase. Once it is set again, clk
  // rises half a period later.
  bit clk_running = 1'b1;

  // Start free-running clocks, the first pclk edge rising at pclk_start
  task automatic start_clocks(input real clk_period, input real pclk_period, input real pclk_start);
    fork
      forever begin
        #(clk_period / 2.0);
        if (!clk && !clk_running) begin
          wait (clk_running);
          #(clk_period / 2.0);
        end
        clk = ~clk;
      end
      begin
        #(pclk_start);
        forever begin
          pclk = ~pclk;
          #(pclk_period / 2.0);
        end
      end
    join_none
  endtask
