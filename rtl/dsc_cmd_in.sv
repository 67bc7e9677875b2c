// Command input and sequence state

module dsc_cmd_in
  import dsc_pkg::*;
(
  input  logic           clk,
  input  logic           reset_n,
  input  logic           rst_n,
  input  logic           scan_mode,
  input  logic           scan_en,

  // North port
  input  logic           cmd_valid,
  output logic           cmd_ready,
  input  logic [63:0]    cmd_data,

  // Exposure enable as it stands after this edge
  input  logic           expose_next,

  // Run to the datapath
  output logic           run_valid,
  output logic           run_error,
  output logic [2:0]     run_index,
  output logic [6:0]     run_row,
  output logic           run_buffer,

  // Status
  output logic           active,
  output logic           seq_error,

  // Tile writer
  output logic           sequence_running,
  output logic           sequence_end,
  output logic [1:0]     buffer_free,
  input  logic [1:0]     fill_done,

  // Region loader
  output logic           load_start,
  output logic           load_set,
  output logic [9:0]     load_tile_x,
  output logic [9:0]     load_tile_y,
  output logic [3:0][5:0] load_descriptor,
  input  logic           load_done
);

  // Stages from the command register to the output register
  localparam int PIPE_STAGES = 10;

  // Edges from acceptance to the last tile SRAM read
  localparam int DRAIN_STAGES = 6;

  command_t command;
  logic cmd_ready_q;
  logic ready_reset_n;
  logic accept;
  logic command_clk;
  logic announce_clk;

  logic ending;
  logic [7:0] expected_tile;
  logic expected_buffer;
  logic announced;
  logic [1:0] buffer_full;
  logic [1:0] buffer_draining;
  logic [1:0] set_loaded;
  logic [PIPE_STAGES-1:1] occupancy;
  logic [1:0][DRAIN_STAGES-1:0] drain_delay;

  logic tile_match;
  logic start_taken;
  logic run_taken;
  logic start_ok;
  logic run_ok;
  logic announce;
  logic announce_set;
  logic ends_tile;
  logic error;
  logic pipeline_empty;

  logic active_next;
  logic running;
  logic ready_idle;
  logic ready_same_tile;
  logic ready_next_tile;
  logic cmd_ready_next;

  assign command = command_t'(cmd_data);

  // Gate the port with a reset of its own
  // A copy of the core reset synchronizer sits beside the pin, so that the gate does not wait for
  // the core reset from across the die. It asserts with rst_n and releases on the same edge as
  // the core reset.
  dsc_reset_sync u_ready_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .scan_mode     (scan_mode),
    .reset_n       (ready_reset_n)
  );

  assign cmd_ready = cmd_ready_q & ready_reset_n;
  assign accept = cmd_valid & cmd_ready;

  // Classify the offered command
  assign expected_buffer = expected_tile[0];
  assign sequence_running = active & ~ending;
  assign tile_match = command.tile == expected_tile;
  assign start_taken = accept & ~command.is_run;
  assign run_taken = accept & command.is_run;
  assign start_ok = start_taken & ~active;
  assign run_ok = run_taken & sequence_running & tile_match;
  assign announce = start_ok | (run_ok & ~announced);
  assign announce_set = command.is_run & ~expected_buffer;
  assign ends_tile = run_ok & command.last;
  assign error = (start_taken & active) | (run_taken & ~run_ok);

  // End the sequence once the last run has left
  assign pipeline_empty = ~run_valid & ~|occupancy;
  assign sequence_end = ending & pipeline_empty;

  assign active_next = (active | start_ok) & ~sequence_end;

  // Take a start when idle, a run when the expected tile is ready
  // Each outcome is prepared from the state alone, and the command taken at
  // this edge only selects one, because the port leaves half the cycle. A
  // tile that ends on its first run has just announced the next tile, whose
  // set is then not loaded.
  assign running = sequence_running & expose_next;
  assign ready_same_tile = running & buffer_full[expected_buffer] & set_loaded[expected_buffer];
  assign ready_next_tile = running & buffer_full[~expected_buffer] & set_loaded[~expected_buffer] & announced;
  assign ready_idle = ((~active | sequence_end) & expose_next & ~run_valid & ~|occupancy[PIPE_STAGES-2:1])
                    | ready_same_tile;

  always_comb begin
    if (!accept) begin
      cmd_ready_next = ready_idle;
    end else if (!command.is_run) begin
      cmd_ready_next = active & ready_same_tile;
    end else if (tile_match && command.last) begin
      cmd_ready_next = ready_next_tile;
    end else begin
      cmd_ready_next = ready_same_tile;
    end
  end

  // Sequence state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_ready_q <= 1'b0;
      active <= 1'b0;
      ending <= 1'b0;
      expected_tile <= '0;
      announced <= 1'b0;
    end else begin
      cmd_ready_q <= cmd_ready_next;
      active <= active_next;
      ending <= active_next & (ending | ~expose_next);
      announced <= ~sequence_end & ~ends_tile & (announced | run_ok);
      if (sequence_end) begin
        expected_tile <= '0;
      end else if (ends_tile) begin
        expected_tile <= expected_tile + 8'd1;
      end
    end
  end

  // Buffer and region set states
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic tile_ends_here;

    assign tile_ends_here = ends_tile & (expected_buffer == 1'(b));
    assign buffer_free[b] = ~buffer_full[b] & ~buffer_draining[b];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        buffer_full[b] <= 1'b0;
        buffer_draining[b] <= 1'b0;
        set_loaded[b] <= 1'b0;
        drain_delay[b] <= '0;
      end else begin
        buffer_full[b] <= ~sequence_end & ((buffer_full[b] & ~tile_ends_here) | fill_done[b]);
        buffer_draining[b] <= ~sequence_end
                            & ((buffer_draining[b] & ~drain_delay[b][DRAIN_STAGES-1]) | tile_ends_here);
        set_loaded[b] <= ~sequence_end
                       & ((set_loaded[b] & ~(announce & (announce_set == 1'(b))))
                          | (load_done & (load_set == 1'(b))));
        drain_delay[b] <= {drain_delay[b][DRAIN_STAGES-2:0], tile_ends_here};
      end
    end
  end

  // Valid bits of the command stage and the pipeline behind it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_valid <= 1'b0;
      occupancy <= '0;
      seq_error <= 1'b0;
      load_start <= 1'b0;
    end else begin
      run_valid <= run_taken;
      occupancy <= {occupancy[PIPE_STAGES-2:1], run_valid};
      seq_error <= error;
      load_start <= announce;
    end
  end

  // Command register
  dsc_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    run_error <= ~run_ok;
    run_index <= command.run;
    run_row <= command.row;
    run_buffer <= expected_buffer;
  end

  // Announcement register
  // It also loads on a command that turns out not to announce. That is safe
  // because no load is in progress whenever the current tile has not yet
  // announced, and it keeps the tile compare off the gate's enable.
  dsc_clock_gate u_announce_gate (
    .clk         (clk),
    .enable      (accept & ~announced),
    .test_enable (scan_en),
    .gated_clk   (announce_clk)
  );

  always_ff @(posedge announce_clk) begin
    load_set <= announce_set;
    load_tile_x <= command.next_tile_x;
    load_tile_y <= command.next_tile_y;
    load_descriptor <= {command.descriptor3, command.descriptor2, command.descriptor1, command.descriptor0};
  end

endmodule
