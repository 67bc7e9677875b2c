// Die-shift compensator

module dsc
  import dsc_pkg::*;
(
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Run commands, north edge
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  // Source stream, west edge
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [255:0] src_data,

  // Pixel port, east edge
  output logic         pix_valid,
  output logic [127:0] pix_data,
  output logic         pix_overflow,

  // APB, south edge
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Status, south edge
  output logic         sts_irq,
  output logic         sts_active,

  // Scan, south edge
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic core_reset_n;
  logic apb_reset_n;

  // Command input to the datapath
  logic run_valid;
  logic run_error;
  logic [2:0] run_index;
  logic [6:0] run_row;
  logic run_buffer;

  // Region sets to the datapath
  region_set_t region_set0;
  region_set_t region_set1;

  // Tile writer to the tile buffers
  logic west_write_valid;
  logic west_write_buffer;
  logic [7:0] west_write_address;
  logic [2*WORD_BITS-1:0] west_write_data;
  logic east_write_valid;
  logic east_write_buffer;
  logic [7:0] east_write_address;
  logic [2*WORD_BITS-1:0] east_write_data;

  // From the datapath's output stage, beside pix_valid and pix_overflow
  logic out_unserved;

  // Sequence state
  logic expose_next;
  logic active;
  logic seq_error;
  logic sequence_running;
  logic sequence_end;
  logic [1:0] buffer_free;
  logic [1:0] fill_done;

  // Announcement and load
  logic load_start;
  logic load_set;
  logic [9:0] load_tile_x;
  logic [9:0] load_tile_y;
  logic [3:0][5:0] load_descriptor;
  logic load_done;

  // Table port
  logic table_request;
  logic table_write;
  logic [7:0] table_address;
  logic [63:0] table_write_data;
  logic table_grant;
  logic [63:0] table_read_data;

  // APB request and status crossing
  logic request;
  logic [9:0] request_address;
  logic request_write;
  logic [31:0] request_data;
  logic acknowledge;
  logic [31:0] response_data;
  logic irq;

  // Reset synchronizers, bypassed in scan mode
  dsc_reset_sync u_core_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .scan_mode     (scan_mode),
    .reset_n       (core_reset_n)
  );

  dsc_reset_sync u_apb_reset_sync (
    .clk           (pclk),
    .async_reset_n (presetn),
    .scan_mode     (scan_mode),
    .reset_n       (apb_reset_n)
  );

  // Command input
  dsc_cmd_in u_cmd_in (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .rst_n            (rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .expose_next      (expose_next),
    .run_valid        (run_valid),
    .run_error        (run_error),
    .run_index        (run_index),
    .run_row          (run_row),
    .run_buffer       (run_buffer),
    .active           (active),
    .seq_error        (seq_error),
    .sequence_running (sequence_running),
    .sequence_end     (sequence_end),
    .buffer_free      (buffer_free),
    .fill_done        (fill_done),
    .load_start       (load_start),
    .load_set         (load_set),
    .load_tile_x      (load_tile_x),
    .load_tile_y      (load_tile_y),
    .load_descriptor  (load_descriptor),
    .load_done        (load_done)
  );

  // Tile writer
  dsc_tile_writer u_tile_writer (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .src_valid          (src_valid),
    .src_ready          (src_ready),
    .src_data           (src_data),
    .expose_next        (expose_next),
    .sequence_running   (sequence_running),
    .sequence_end       (sequence_end),
    .buffer_free        (buffer_free),
    .fill_done          (fill_done),
    .west_write_valid   (west_write_valid),
    .west_write_buffer  (west_write_buffer),
    .west_write_address (west_write_address),
    .west_write_data    (west_write_data),
    .east_write_valid   (east_write_valid),
    .east_write_buffer  (east_write_buffer),
    .east_write_address (east_write_address),
    .east_write_data    (east_write_data)
  );

  // Region loader with the table SRAM
  dsc_region_loader u_region_loader (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .load_start       (load_start),
    .load_set         (load_set),
    .load_tile_x      (load_tile_x),
    .load_tile_y      (load_tile_y),
    .load_descriptor  (load_descriptor),
    .sequence_end     (sequence_end),
    .load_done        (load_done),
    .region_set0      (region_set0),
    .region_set1      (region_set1),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_grant      (table_grant),
    .table_read_data  (table_read_data)
  );

  // APB bridge
  dsc_apb_bridge u_apb_bridge (
    .pclk            (pclk),
    .apb_reset_n     (apb_reset_n),
    .core_reset_n    (core_reset_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .irq             (irq),
    .active          (active),
    .sts_irq         (sts_irq),
    .sts_active      (sts_active)
  );

  // Registers
  dsc_regs u_regs (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .request          (request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .expose_next      (expose_next),
    .irq              (irq),
    .active           (active),
    .seq_error        (seq_error),
    .pix_valid        (pix_valid),
    .pix_overflow     (pix_overflow),
    .out_unserved     (out_unserved),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_grant      (table_grant),
    .table_read_data  (table_read_data)
  );


            // Run base to lanes and anchor
  logic                                        bound_valid;
  logic [REGIONS-1:0][5:0]            lane_first;
  logic [REGIONS-1:0][5:0]            lane_end;
  logic                                        base_valid;
  logic                                        base_error;
  logic                                        base_buffer;
  logic [REGIONS-1:0][25:0]           column_base;
  logic [REGIONS-1:0][25:0]           row_base;
  logic [REGIONS-1:0][15:0]           column_slope;
  logic [REGIONS-1:0][15:0]           row_slope;

  // Lanes to anchor
  logic [LANES-1:0]                   lane_in_region;
  logic [LANES-1:0]                   lane_in_tile;
  logic [LANES-1:0][6:0]              lane_row;
  logic [LANES-1:0][7:0]              lane_column;

  // Anchor to tile buffers and window
  logic [1:0]                                  bank_read_enable;
  logic [1:0][1:0][7:0]                        bank_read_address;
  logic                                        window_row_parity;
  logic                                        window_word_parity;
  logic [1:0]                                  window_shift;
  logic                                        anchor_valid;
  logic                                        anchor_error;
  logic                                        anchor_unserved;
  logic [LANES-1:0]                   lane_served;
  logic [LANES-1:0][6:0]              lane_select;

  // Tile buffers to window
  logic [1:0][1:0][1:0][WORD_BITS-1:0] bank_read_data;

  // Window to crossbar
  logic                                        window_valid;
  logic                                        window_loaded;
  logic                                        window_error;
  logic                                        window_unserved;
  logic [LANES-1:0]                   window_served;
  logic [LANES-1:0][6:0]              window_select;
  logic [1:0][WINDOW_COLS-1:0][PIXEL_BITS-1:0] window_pixels;

  // Crossbar to packer
  logic                                        gather_valid;
  logic                                        gather_error;
  logic                                        gather_unserved;
  logic [LANES-1:0]                   gather_served;
  logic [LANES-1:0][PIXEL_BITS-1:0] gather_pixels;

  // Run base
  dsc_run_base u_run_base (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .run_valid    (run_valid),
    .run_error    (run_error),
    .run_index    (run_index),
    .run_row      (run_row),
    .run_buffer   (run_buffer),
    .region_set0  (region_set0),
    .region_set1  (region_set1),
    .bound_valid  (bound_valid),
    .lane_first   (lane_first),
    .lane_end     (lane_end),
    .base_valid   (base_valid),
    .base_error   (base_error),
    .base_buffer  (base_buffer),
    .column_base  (column_base),
    .row_base     (row_base),
    .column_slope (column_slope),
    .row_slope    (row_slope)
  );

  // Lane address units
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dsc_lane_unit #(
      .LANE (lane)
    ) u_lane_unit (
      .clk           (clk),
      .scan_en       (scan_en),
      .bound_valid   (bound_valid),
      .lane_first    (lane_first),
      .lane_end      (lane_end),
      .base_valid    (base_valid),
      .column_base   (column_base),
      .row_base      (row_base),
      .column_slope  (column_slope),
      .row_slope     (row_slope),
      .in_region     (lane_in_region[lane]),
      .in_tile       (lane_in_tile[lane]),
      .source_row    (lane_row[lane]),
      .source_column (lane_column[lane])
    );
  end

  // Window anchor
  dsc_window_anchor u_window_anchor (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .base_valid         (base_valid),
    .base_error         (base_error),
    .base_buffer        (base_buffer),
    .lane_in_region     (lane_in_region),
    .lane_in_tile       (lane_in_tile),
    .lane_row           (lane_row),
    .lane_column        (lane_column),
    .read_enable        (bank_read_enable),
    .read_address       (bank_read_address),
    .window_row_parity  (window_row_parity),
    .window_word_parity (window_word_parity),
    .window_shift       (window_shift),
    .anchor_valid       (anchor_valid),
    .anchor_error       (anchor_error),
    .anchor_unserved    (anchor_unserved),
    .lane_served        (lane_served),
    .lane_select        (lane_select)
  );

  // Tile buffers
  dsc_tile_buffers u_tile_buffers (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .read_enable        (bank_read_enable),
    .read_address       (bank_read_address),
    .west_write_valid   (west_write_valid),
    .west_write_buffer  (west_write_buffer),
    .west_write_address (west_write_address),
    .west_write_data    (west_write_data),
    .east_write_valid   (east_write_valid),
    .east_write_buffer  (east_write_buffer),
    .east_write_address (east_write_address),
    .east_write_data    (east_write_data),
    .read_data          (bank_read_data)
  );

  // Window
  dsc_window u_window (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .read_enable        (bank_read_enable),
    .window_row_parity  (window_row_parity),
    .window_word_parity (window_word_parity),
    .window_shift       (window_shift),
    .read_data          (bank_read_data),
    .anchor_valid       (anchor_valid),
    .anchor_error       (anchor_error),
    .anchor_unserved    (anchor_unserved),
    .lane_served        (lane_served),
    .lane_select        (lane_select),
    .window_valid       (window_valid),
    .window_loaded      (window_loaded),
    .window_error       (window_error),
    .window_unserved    (window_unserved),
    .window_served      (window_served),
    .window_select      (window_select),
    .window_pixels      (window_pixels)
  );

  // Gather crossbar
  dsc_crossbar u_crossbar (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .window_valid    (window_valid),
    .window_loaded   (window_loaded),
    .window_error    (window_error),
    .window_unserved (window_unserved),
    .window_served   (window_served),
    .window_select   (window_select),
    .window_pixels   (window_pixels),
    .lane_valid      (gather_valid),
    .lane_error      (gather_error),
    .lane_unserved   (gather_unserved),
    .lane_served     (gather_served),
    .lane_pixels     (gather_pixels)
  );

  // Output packer
  dsc_out_packer u_out_packer (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .lane_valid    (gather_valid),
    .lane_error    (gather_error),
    .lane_unserved (gather_unserved),
    .lane_served   (gather_served),
    .lane_pixels   (gather_pixels),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_overflow  (pix_overflow),
    .out_unserved  (out_unserved)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
