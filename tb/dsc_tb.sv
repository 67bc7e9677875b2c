// Testbench of the die-shift compensator
`timescale 1ns/1ps

module dsc_tb;

  localparam int MAX_STEPS = 4096;
  localparam int MAX_COMMANDS = 16384;
  localparam int MAX_TILES = 512;
  localparam int MAX_ALTERNATIVES = 4096;
  localparam int MAX_SEQUENCE_TILES = 512;
  localparam int BEATS_PER_TILE = 512;
  localparam int LATENCY = 10;
  localparam int MAX_ERRORS = 20;
  localparam real PCLK_PERIOD = 10.003;

  // Script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_APB_WRITE = 8'h01;
  localparam logic [7:0] OP_APB_READ = 8'h02;
  localparam logic [7:0] OP_READ_STATUS = 8'h03;
  localparam logic [7:0] OP_READ_COUNTERS = 8'h04;
  localparam logic [7:0] OP_CMD_GO = 8'h05;
  localparam logic [7:0] OP_SRC_GO = 8'h06;
  localparam logic [7:0] OP_WAIT_CMD = 8'h07;
  localparam logic [7:0] OP_WAIT_SRC = 8'h08;
  localparam logic [7:0] OP_WAIT_OUT = 8'h09;
  localparam logic [7:0] OP_WAIT_CLK = 8'h0A;
  localparam logic [7:0] OP_CMD_SKIP = 8'h0B;
  localparam logic [7:0] OP_SRC_SKIP = 8'h0C;
  localparam logic [7:0] OP_WAIT_INACTIVE = 8'h0D;
  localparam logic [7:0] OP_MARK = 8'h0E;
  localparam logic [7:0] OP_CHECK_STS = 8'h0F;
  localparam logic [7:0] OP_CORE_RESET = 8'h10;
  localparam logic [7:0] OP_APB_RESET = 8'h11;
  localparam logic [7:0] OP_WAIT_READY = 8'h12;
  localparam logic [7:0] OP_LIMIT = 8'h13;
  localparam logic [7:0] OP_NOTE = 8'h14;
  localparam logic [7:0] OP_SCAN_RESET = 8'h15;
  localparam logic [7:0] OP_CALIBRATE = 8'h16;
  localparam logic [7:0] OP_MEETING = 8'h17;
  localparam logic [7:0] OP_MEETINGS_DONE = 8'h18;
  localparam logic [7:0] OP_POWER_UP = 8'h19;
  localparam logic [7:0] OP_STOPPED_RELEASE = 8'h1A;
  localparam logic [7:0] OP_HELD_ACKNOWLEDGE = 8'h1B;
  localparam logic [7:0] OP_SETUP_EDGE_RESET = 8'h1C;

  // Core reset step modes
  localparam int RESET_IN_HALT = 3;

  // Core-reset flag of the bridge, in pclk edges as its transfer logic reads it
  localparam int FLAG_SET_MIN = 2;
  localparam int FLAG_SET_MAX = 3;
  localparam int FLAG_CLEAR_MIN = 4;
  localparam int FLAG_CLEAR_MAX = 5;

  // Meetings of a register write and a halting error
  localparam int MEETING_CTRL = 1;
  localparam int MEETING_STATUS = 2;
  localparam int MEETING_EXPOSE = 3;
  localparam int MAX_LABELS = 8;

  // Command record flags
  localparam int FLAG_OVERFLOW = 0;
  localparam int FLAG_SEQ_ERROR = 2;
  localparam int FLAG_ENDS_TILE = 3;
  localparam int FLAG_ANNOUNCES = 4;
  localparam int FLAG_STARTS = 5;
  localparam int FLAG_OUTPUT = 6;
  localparam int FLAG_REFUSED = 7;

  // Register addresses
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] RUN_COUNT = 12'h008;
  localparam logic [11:0] OVERFLOW_COUNT = 12'h00C;

  // Resets and test pins
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  `include "dsc_harness.svh"

  // Test data
  logic [127:0] script [MAX_STEPS];
  logic [255:0] commands [MAX_COMMANDS];
  logic [95:0] tiles [MAX_TILES];
  logic [135:0] alternatives [MAX_ALTERNATIVES];
  string test_name = "";
  string case_folder;
  real clk_period = 1.0;

  // Bench state, all set before use because gate-level runs fill the rest at random
  int errors = 0;
  bit stopping = 1'b0;
  bit judging = 1'b0;
  int cycle = 0;
  longint watchdog_ns = 300000;
  int cmd_position = 0;
  int cmd_limit = 0;
  int cmd_gap_count = 0;
  bit cmd_skip_request = 1'b0;
  int cmd_skip_target = 0;
  int src_position = 0;
  int src_limit = 0;
  bit src_skip_request = 1'b0;
  int src_skip_target = 0;
  int pending_index [$];
  int pending_edge [$];
  bit reset_grace = 1'b0;
  logic [127:0] held_pixels = '0;
  bit held_known = 1'b0;
  int access_edges = 0;
  int access_limit = 200;

  // Register and sequence state as the bench expects it
  int expose_state = 0;
  bit irq_enable = 1'b0;
  bit irq_known = 1'b1;
  int active_state = 0;
  bit sequence_active = 1'b0;
  bit status_overflow = 1'b0;
  bit status_seq_error = 1'b0;
  logic [31:0] run_count = '0;
  logic [31:0] overflow_count = '0;
  int sequence_beats = 0;
  int expected_tile = 0;
  int start_edge = 0;
  int full_edge [MAX_SEQUENCE_TILES];
  int announce_edge [MAX_SEQUENCE_TILES];
  int last_run_edge [MAX_SEQUENCE_TILES];
  int nonactive_run_edge = -100;
  int cmd_event_edge = -100;
  int tile_beat_edge = -100;
  bit previous_cmd_ready = 1'b0;
  bit previous_src_ready = 1'b0;
  int group_mask [256];

  // Halt on a sequence error as the bench expects it (2: not known)
  int halt_enable = 0;
  int halt_edge = -1;
  int last_halt_edge = -100;
  int halts = 0;
  int accept_edge [MAX_COMMANDS];

  // Landing of register writes in the core, timed from cmd_ready
  bit ready_log [1024];
  int ready_high_edge = -100;
  realtime clk_edge_time = 0.0;
  int request_cycle = 0;
  bit request_on_edge = 1'b0;
  int request_predicted = 0;
  int landing_offset = -1;
  int meeting_exact [MAX_LABELS];
  int meeting_tries [MAX_LABELS];

  // Figures
  int latency_min = 1000000;
  int latency_max = 0;
  int outputs = 0;
  int flagged = 0;
  int first_output_edge = 0;
  int last_output_edge = 0;
  int cmd_accepts = 0;
  int src_accepts = 0;
  realtime apb_end_time = -1.0;

  // Script given with +then to follow the first
  string next_name = "";
  longint script_start_ns = 0;

  // Core-reset flag of the bridge, which a bound probe reports with +probe
  bit probe = 1'b0;
  bit probe_bound = 1'b0;
  int pclk_edges = 0;
  realtime pclk_edge_time = -1.0;
  int flag_set_edge = -1;
  int flag_clear_edge = -1;
  int reset_fall_edge = -1;
  realtime reset_fall_time = -1.0;
  bit reset_fall_near = 1'b0;
  int core_edges = 0;
  int core_left_edge = -1;
  realtime core_left_time = -1.0;
  bit core_left_near = 1'b0;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    start_clocks(clk_period, PCLK_PERIOD, 3.3);
  end

  function automatic void report_position();
    $display("  command %0d of %0d released, beat %0d of %0d released, %0d runs in flight, tile %0d expected",
             cmd_position, cmd_limit, src_position, src_limit, pending_index.size(), expected_tile);
    $display("  cmd_valid %b cmd_ready %b src_valid %b src_ready %b, exposure %0d, sequence active %b",
             cmd_valid, cmd_ready, src_valid, src_ready, expose_state, sequence_active);
  endfunction

  // Error reporting
  task automatic fail(input string message);
    errors++;
    if (!stopping) begin
      $display("ERROR at %0t ps, clk edge %0d: %s", $realtime, cycle, message);
    end
    if (errors == MAX_ERRORS && !stopping) begin
      stopping = 1'b1;
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Watchdog
  initial begin
    forever begin
      #1000;
      if ($time > watchdog_ns && !stopping) begin
        stopping = 1'b1;
        $display("ERROR: watchdog at %0t ps, the run did not finish in %0d ns", $realtime, watchdog_ns);
        report_position();
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Source beats from the panel image, as the generator computes them
  function automatic logic [255:0] beat_data(input int index);
    logic [95:0] tile;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] salt;
    logic [31:0] value;
    logic [255:0] beat;
    int k;
    tile = tiles[index / BEATS_PER_TILE];
    k = index % BEATS_PER_TILE;
    x = tile[95:64] * 32'd192 - 32'd32 + 32'(64 * (k % 4));
    y = tile[63:32] * 32'd112 - 32'd8 + 32'(k / 4);
    salt = tile[31:0];
    beat = '0;
    for (int i = 0; i < 64; i++) begin
      value = (x + 32'(i)) * 32'h9E3779B1 + y * 32'h85EBCA77 + salt * 32'hC2B2AE3D;
      value = value ^ (value >> 15);
      value = value * 32'h2C1B3C6D;
      value = value ^ (value >> 12);
      beat[4 * i +: 4] = value[11:8];
    end
    return beat;
  endfunction

  function automatic logic [31:0] saturate(input logic [31:0] value);
    return (value == 32'hFFFFFFFF) ? value : value + 32'd1;
  endfunction

  // Sequence tracking after a start, an end or a reset
  task automatic clear_sequence();
    sequence_active = 1'b0;
    sequence_beats = 0;
    expected_tile = 0;
    for (int t = 0; t < MAX_SEQUENCE_TILES; t++) begin
      full_edge[t] = -1;
      announce_edge[t] = -1;
      last_run_edge[t] = -1;
    end
  endtask

  // Core reset seen by the bench: runs in flight are lost and registers clear
  task automatic core_reset_state();
    expose_state = 0;
    halt_enable = 0;
    halt_edge = -1;
    irq_enable = 1'b0;
    irq_known = 1'b1;
    active_state = 0;
    status_overflow = 1'b0;
    status_seq_error = 1'b0;
    run_count = '0;
    overflow_count = '0;
    clear_sequence();
  endtask

  always @(negedge rst_n) begin
    if (judging) begin
      reset_grace = 1'b1;
      #0.01;
      if (cmd_ready !== 1'b0 || src_ready !== 1'b0) begin
        fail($sformatf("ready outputs did not fall with rst_n (cmd_ready %b, src_ready %b)", cmd_ready, src_ready));
      end
    end
  end

  always @(negedge presetn) begin
    if (judging) begin
      #0.01;
      if (apb_pready !== 1'b0) begin
        fail("apb_pready did not fall with presetn");
      end
      if (sts_irq !== 1'b0 || sts_active !== 1'b0) begin
        fail("status outputs did not fall with presetn");
      end
    end
  end

  // Count pclk edges, and note the edges at which rst_n falls and the core leaves reset
  always @(posedge pclk) begin
    pclk_edges++;
    pclk_edge_time = $realtime;
    if ($realtime == reset_fall_time) reset_fall_near = 1'b1;
    if ($realtime == core_left_time) core_left_near = 1'b1;
  end

  always @(negedge rst_n) begin
    reset_fall_edge = pclk_edges;
    reset_fall_time = $realtime;
    reset_fall_near = ($realtime == pclk_edge_time);
    core_edges = 0;
    core_left_edge = -1;
  end

  // Take the second clk edge with rst_n high as the one at which the core leaves reset
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_edges = 0;
    end else if (core_edges < 2) begin
      core_edges++;
      if (core_edges == 2) begin
        core_left_edge = pclk_edges;
        core_left_time = $realtime;
        core_left_near = ($realtime == pclk_edge_time);
      end
    end
  end

  // Record each change of the flag that the bridge probe reports
  function automatic void bridge_flag_changed(input logic value);
    if (value === 1'b1) flag_set_edge = pclk_edges;
    if (value === 1'b0) flag_clear_edge = pclk_edges;
  endfunction

  // Expected output of one command against what left the east port
  task automatic check_output(input int index, input int accepted);
    logic [255:0] record;
    logic [7:0] flags;
    int alt_count;
    int alt_base;
    int group;
    int matched;
    logic [135:0] alternative;
    int latency;
    record = commands[index];
    flags = record[55:48];
    alt_count = int'(record[47:40]);
    alt_base = int'(record[39:24]);
    group = int'(record[7:0]);
    latency = cycle - 1 - accepted;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency != LATENCY) begin
      fail($sformatf("command %0d accepted at edge %0d left after %0d cycles", index, accepted, latency));
    end
    if (alt_count == 0) begin
      if (pix_data !== record[191:64] || pix_overflow !== flags[FLAG_OVERFLOW]) begin
        fail($sformatf("command %0d (%h): pixels %h flag %b, expected %h flag %b", index, record[255:192],
                       pix_data, pix_overflow, record[191:64], flags[FLAG_OVERFLOW]));
      end
    end else begin
      matched = 0;
      for (int k = 0; k < alt_count; k++) begin
        alternative = alternatives[alt_base + k];
        if (pix_data === alternative[127:0] && pix_overflow === alternative[128]) begin
          matched |= 1 << k;
        end
      end
      group_mask[group] &= matched;
      if (group_mask[group] == 0) begin
        fail($sformatf("command %0d (%h): pixels %h flag %b fit no single table state of its tile (group %0d)",
                       index, record[255:192], pix_data, pix_overflow, group));
      end
    end
    if (pix_overflow === 1'b1) begin
      flagged++;
      overflow_count = saturate(overflow_count);
      if (!flags[FLAG_SEQ_ERROR]) status_overflow = 1'b1;
    end
    if (flags[FLAG_SEQ_ERROR]) status_seq_error = 1'b1;
    run_count = saturate(run_count);
    if (outputs == 0) first_output_edge = cycle;
    last_output_edge = cycle;
    outputs++;
  endtask

  // Handshakes, scoreboard, ready rules and stream drivers, at each clk edge
  always @(posedge clk) begin
    bit cmd_fire;
    bit src_fire;
    bit cmd_offer;
    bit src_offer;
    logic [255:0] record;
    logic [7:0] flags;
    int tile;
    int writer_tile;
    bit allowed;
    bit required;
    bit grace_edge;
    logic [7:0] offered_flags;

    cycle++;
    clk_edge_time = $realtime;
    ready_log[cycle % 1024] = (cmd_ready === 1'b1);
    if (cmd_ready === 1'b1) ready_high_edge = cycle;
    offered_flags = commands[cmd_position][55:48];
    cmd_fire = cmd_valid && (cmd_ready === 1'b1);
    src_fire = src_valid && (src_ready === 1'b1);

    if (judging) begin
      // Output port
      grace_edge = reset_grace;
      if (reset_grace) begin
        if (pix_valid === 1'b1) begin
          if (pending_index.size() > 0 && cycle - 1 - pending_edge[0] == LATENCY) begin
            check_output(pending_index[0], pending_edge[0]);
          end else begin
            fail("pix_valid high at the first edge of the core reset with no run due");
          end
        end
        pending_index.delete();
        pending_edge.delete();
        core_reset_state();
        reset_grace = 1'b0;
      end else if (pix_valid === 1'b1) begin
        if (pending_index.size() == 0) begin
          fail("pix_valid with no run in flight");
        end else begin
          check_output(pending_index[0], pending_edge[0]);
          void'(pending_index.pop_front());
          void'(pending_edge.pop_front());
        end
      end else if (pix_valid !== 1'b0) begin
        fail("pix_valid unknown");
      end else if (pending_index.size() > 0 && cycle - 1 - pending_edge[0] >= LATENCY) begin
        fail($sformatf("command %0d accepted at edge %0d did not leave at edge %0d", pending_index[0],
                       pending_edge[0], pending_edge[0] + LATENCY));
        void'(pending_index.pop_front());
        void'(pending_edge.pop_front());
      end

      // East port between runs
      // The data register has no reset, and the first edge of a core reset may
      // load it with a run that is lost, so the bench takes whatever it holds
      // at the start and after each core reset as the value to keep.
      if (grace_edge) begin
        held_known = 1'b0;
      end else if (pix_valid === 1'b1) begin
        held_pixels = pix_data;
        held_known = 1'b1;
      end else begin
        if (pix_overflow !== 1'b0) fail($sformatf("pix_overflow %b while pix_valid is low", pix_overflow));
        if (held_known && pix_data !== held_pixels) begin
          fail($sformatf("pix_data changed to %h while pix_valid was low, after %h", pix_data, held_pixels));
        end
        held_pixels = pix_data;
        held_known = 1'b1;
      end

      // Ready outputs in reset and with exposure enable clear
      if (cmd_ready !== 1'b0 && cmd_ready !== 1'b1) fail("cmd_ready unknown");
      if (src_ready !== 1'b0 && src_ready !== 1'b1) fail("src_ready unknown");
      if (!rst_n || expose_state == 0) begin
        if (cmd_ready === 1'b1) fail("cmd_ready high in reset or with exposure enable clear");
        if (src_ready === 1'b1) fail("src_ready high in reset or with exposure enable clear");
      end else if (expose_state == 1) begin
        // Command port
        tile = expected_tile;
        if (!sequence_active) begin
          if (cmd_ready === 1'b1 && nonactive_run_edge == cycle - 1) begin
            fail("cmd_ready high right after a run taken with no sequence active");
          end
        end else begin
          allowed = full_edge[tile] >= 0 && full_edge[tile] < cycle && announce_edge[tile] >= 0
                    && announce_edge[tile] <= cycle - 17;
          required = full_edge[tile] >= 0 && full_edge[tile] <= cycle - 8 && announce_edge[tile] >= 0
                     && announce_edge[tile] <= cycle - 24;
          if (cmd_ready === 1'b1 && !allowed) begin
            fail($sformatf("cmd_ready high before tile %0d is full and its set loaded", tile));
          end
          if (cmd_ready === 1'b0 && required) begin
            fail($sformatf("cmd_ready low although tile %0d is full and its set loaded", tile));
          end
        end
        if (previous_cmd_ready && cmd_ready === 1'b0 && cmd_event_edge != cycle - 1
            && nonactive_run_edge != cycle - 1) begin
          fail("cmd_ready fell with no tile end, start or exposure change");
        end

        // Source port
        writer_tile = sequence_beats / BEATS_PER_TILE;
        if (!sequence_active) begin
          allowed = 1'b0;
          required = 1'b0;
        end else if (writer_tile < 2) begin
          allowed = start_edge < cycle;
          required = start_edge <= cycle - 8;
        end else begin
          allowed = last_run_edge[writer_tile - 2] >= 0 && last_run_edge[writer_tile - 2] <= cycle - 6;
          required = last_run_edge[writer_tile - 2] >= 0 && last_run_edge[writer_tile - 2] <= cycle - 12;
        end
        if (src_ready === 1'b1 && !allowed) begin
          fail($sformatf("src_ready high with no free buffer for tile %0d", writer_tile));
        end
        if (src_ready === 1'b0 && required) begin
          fail($sformatf("src_ready low although the buffer for tile %0d is free", writer_tile));
        end
        if (previous_src_ready && src_ready === 1'b0 && tile_beat_edge != cycle - 1) begin
          fail("src_ready fell inside a tile");
        end
      end
      previous_cmd_ready = (cmd_ready === 1'b1) && rst_n && expose_state == 1;
      previous_src_ready = (src_ready === 1'b1) && rst_n && expose_state == 1;
    end

    // Command accepted at this edge
    cmd_offer = cmd_valid;
    if (cmd_fire) begin
      record = commands[cmd_position];
      flags = record[55:48];
      cmd_accepts++;
      accept_edge[cmd_position] = cycle;
      if (judging) begin
        if (flags[FLAG_REFUSED]) begin
          fail($sformatf("command %0d taken after the halt had closed the command port", cmd_position));
        end

        // A halting error clears exposure enable one edge later
        if (flags[FLAG_SEQ_ERROR] && halt_enable == 1 && expose_state == 1 && halt_edge < 0) begin
          halt_edge = cycle + 1;
        end
        if (flags[FLAG_OUTPUT]) begin
          pending_index.push_back(cmd_position);
          pending_edge.push_back(cycle);
          if (!sequence_active) nonactive_run_edge = cycle;
        end
        if (flags[FLAG_STARTS]) begin
          if (sequence_active) fail("model and bench disagree: start taken while a sequence is active");
          clear_sequence();
          sequence_active = 1'b1;
          active_state = 1;
          start_edge = cycle;
          announce_edge[0] = cycle;
          cmd_event_edge = cycle;
        end else if (flags[FLAG_SEQ_ERROR] && !flags[FLAG_OUTPUT]) begin
          status_seq_error = 1'b1;
        end
        if (flags[FLAG_ANNOUNCES]) announce_edge[int'(record[23:8]) + 1] = cycle;
        if (flags[FLAG_ENDS_TILE]) begin
          last_run_edge[int'(record[23:8])] = cycle;
          expected_tile = int'(record[23:8]) + 1;
          cmd_event_edge = cycle;
        end
      end
      cmd_position++;
      cmd_offer = 1'b0;
      cmd_gap_count = 0;
    end
    if (cmd_skip_request) begin
      cmd_position = cmd_skip_target;
      cmd_skip_request = 1'b0;
      cmd_offer = 1'b0;
      cmd_gap_count = 0;
    end
    if (!cmd_offer && cmd_position < cmd_limit) begin
      if (cmd_gap_count >= int'(commands[cmd_position][63:56])) begin
        cmd_offer = 1'b1;
      end else begin
        cmd_gap_count++;
      end
    end
    cmd_valid <= cmd_offer;
    cmd_data <= cmd_offer ? commands[cmd_position][255:192] : '0;

    // Halt edge: the command offered in the cycle before is taken, then both ports close
    if (judging && halt_edge == cycle) begin
      if (cmd_valid && !cmd_fire && !offered_flags[FLAG_REFUSED]) begin
        fail("the command offered in the cycle before the halt was not taken");
      end
      expose_state = 0;
      active_state = 2;
      cmd_event_edge = cycle;
      last_halt_edge = cycle;
      halt_edge = -1;
      halts++;
    end

    // Beat accepted at this edge
    src_offer = src_valid;
    if (src_fire) begin
      src_accepts++;
      if (judging) begin
        sequence_beats++;
        if (sequence_beats % BEATS_PER_TILE == 0) begin
          full_edge[sequence_beats / BEATS_PER_TILE - 1] = cycle;
          tile_beat_edge = cycle;
        end
      end
      src_position++;
      src_offer = 1'b0;
    end
    if (src_skip_request) begin
      src_position = src_skip_target;
      src_skip_request = 1'b0;
      src_offer = 1'b0;
    end
    if (!src_offer && src_position < src_limit) begin
      src_offer = 1'b1;
    end
    src_valid <= src_offer;
    src_data <= src_offer ? beat_data(src_position) : '0;
  end

  // APB master
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit aborted);
    int waited;
    aborted = 1'b0;
    slverr = 1'b0;
    rdata = '0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    if (write) apb_pwdata = wdata;
    @(posedge pclk);

    // The bridge raises its request at this edge; a clk edge at the same instant leaves the order open
    request_cycle = cycle;
    request_on_edge = ($realtime - clk_edge_time < 0.001) || ($realtime - clk_edge_time > clk_period - 0.001);
    #0.1;
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          slverr = apb_pslverr;
          break;
        end
        if (apb_pready !== 1'b0) fail("apb_pready unknown");
        waited++;
        if (waited > access_limit) begin
          fail($sformatf("APB transfer to %h never ended", address));
          break;
        end
      end
      access_edges = waited;
      #0.1;
    end
    // Address and data stay as they were, as many masters leave them
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_end_time = $realtime;
  endtask

  // Start the setup phase just after a pclk edge, or at once after a transfer
  task automatic apb_align();
    if ($realtime != apb_end_time) begin
      @(posedge pclk);
      #0.1;
    end
  endtask

  // Start the setup phase with the bridge idle, so that it raises its request at the next pclk edge
  task automatic apb_idle();
    realtime previous;
    realtime last;
    repeat (3) @(posedge pclk);
    previous = $realtime;
    @(posedge pclk);
    last = $realtime;
    #0.1;

    // Count the clk edges up to the next pclk edge, at which the bridge raises its request
    request_predicted = cycle + int'($floor((last + (last - previous) - clk_edge_time) / clk_period + 0.0001));
  endtask

  // Register effects of a write that took effect
  task automatic track_write(input logic [11:0] address, input logic [31:0] data);
    if (address < 12'h800) begin
      case (address[11:2])
        10'd0: begin
          expose_state = int'(data[0]);
          irq_enable = data[1];
          irq_known = 1'b1;
          halt_enable = int'(data[2]);
        end
        10'd1: begin
          if (data[0]) status_overflow = 1'b0;
          if (data[1]) status_seq_error = 1'b0;
        end
        10'd2: run_count = data;
        10'd3: overflow_count = data;
        default: ;
      endcase
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    apb_align();
    if (address < 12'h800 && address[11:2] == 10'd0 && data[0] != (expose_state == 1)) expose_state = 2;
    if (address < 12'h800 && address[11:2] == 10'd0 && data[2] != (halt_enable == 1)) halt_enable = 2;
    apb_transfer(1'b1, address, data, rdata, slverr, aborted);
    if (slverr || aborted) begin
      fail($sformatf("APB write to %h ended with pslverr %b", address, slverr));
    end else begin
      track_write(address, data);
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit aborted;
    apb_align();
    apb_transfer(1'b0, address, '0, data, slverr, aborted);
    if (slverr || aborted) fail($sformatf("APB read of %h ended with pslverr %b", address, slverr));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  function automatic logic [31:0] expected_status();
    return {29'd0, active_state == 1, status_seq_error, status_overflow};
  endfunction

  function automatic logic [31:0] status_mask();
    return (active_state == 2) ? 32'h3 : 32'h7;
  endfunction

  task automatic check_status_pins();
    repeat (5) @(posedge pclk);
    #0.1;
    if (irq_known && sts_irq !== (irq_enable && (status_overflow || status_seq_error))) begin
      fail($sformatf("sts_irq %b with IRQ_EN %b, OVERFLOW %b, SEQ_ERROR %b", sts_irq, irq_enable,
                     status_overflow, status_seq_error));
    end
    if (active_state != 2 && sts_active !== (active_state == 1)) begin
      fail($sformatf("sts_active %b, expected %b", sts_active, active_state == 1));
    end
  endtask

  // Core reset in mid-cycle, alone or with an APB transfer in flight
  task automatic core_reset_step(input int mode, input int delay, input logic [11:0] address,
                                 input logic [31:0] data, input logic [31:0] post_data);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    bit ended_early;
    int waited;
    if (mode == 0) begin
      @(posedge clk);
      #(clk_period * 0.7);
      if (!(cmd_valid && cmd_ready && src_valid && src_ready)) begin
        fail("core reset step found no command and beat handshake to cut");
      end
      rst_n = 1'b0;
      repeat (40) @(posedge clk);
    end else if (mode == RESET_IN_HALT) begin
      // Wait for the halt of the error at command index address, then cut it delay cycles later
      waited = 0;
      while (!(accept_edge[address] >= 0 && last_halt_edge == accept_edge[address] + 1) && waited < 5000) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 5000) fail($sformatf("command %0d did not halt the sequence", address));
      repeat (delay) @(posedge clk);
      #(clk_period * 0.7);
      if (delay < 8 && pending_index.size() == 0) fail("no run in flight at the core reset in the halt");
      $display("  core reset %0d cycles after the halt edge, %0d runs in flight", delay, pending_index.size());
      rst_n = 1'b0;
      repeat (40) @(posedge clk);
    end else begin
      ended_early = 1'b0;
      apb_align();
      fork
        apb_transfer(mode == 1, address, data, rdata, slverr, aborted);
        begin
          @(posedge pclk);
          repeat (delay) @(posedge pclk);
          #3.7;
          if (!apb_psel) ended_early = 1'b1;
          rst_n = 1'b0;
        end
      join
      if (ended_early) fail("the APB transfer ended before the core reset could catch it");

      // An answer that reached the bridge before it saw the flag ends the transfer without pslverr
      if (!slverr && pclk_edges - reset_fall_edge > FLAG_SET_MAX + 1) begin
        fail($sformatf("APB transfer to %h caught by the core reset ended without pslverr", address));
      end else if (!slverr) begin
        $display("  transfer caught by the core reset answered before the flag was seen");
      end

      // Transfer started during the reset
      apb_align();
      apb_transfer(1'b1, RUN_COUNT, 32'h00C0FFEE, rdata, slverr, aborted);
      if (!slverr) fail("APB write during the core reset ended without pslverr");
      repeat (3) @(posedge pclk);
    end

    @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    $display("  core reset released at %0t ps", $realtime);

    // Access in the first pclk cycle after the release
    @(posedge pclk);
    #0.1;
    apb_transfer(1'b1, RUN_COUNT, post_data, rdata, slverr, aborted);
    if (aborted) fail("APB write after the core reset aborted");
    if (!slverr) run_count = post_data;
    $display("  first write after the core reset %s", slverr ? "ended with pslverr" : "was performed");

    // Start the next transfer five pclk cycles or more after the core has left reset
    wait_core_running();
  endtask

  // APB reset in mid-transfer while the core keeps running. After a caught write the first
  // transfer writes CTRL with post; after a caught read it reads address post and expects data.
  task automatic apb_reset_step(input int mode, input int delay, input logic [11:0] address,
                                input logic [31:0] data, input logic [31:0] post);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    if (mode == 1 && address[11:2] == 10'd0) irq_known = 1'b0;
    apb_align();
    fork
      apb_transfer(mode == 1, address, data, rdata, slverr, aborted);
      begin
        @(posedge pclk);
        repeat (delay) @(posedge pclk);
        #3.7;
        presetn = 1'b0;
      end
    join
    if (!aborted) fail("the APB transfer ended before the APB reset could catch it");
    for (int k = 0; k < 5; k++) begin
      @(posedge pclk);
      if (apb_pready !== 1'b0) fail("apb_pready high during the APB reset");
      if (sts_irq !== 1'b0 || sts_active !== 1'b0) fail("status outputs high during the APB reset");
    end
    #2.4;
    presetn = 1'b1;
    $display("  APB reset released at %0t ps", $realtime);

    // Access in the first pclk cycle after the release, held and then performed
    @(posedge pclk);
    #0.1;
    if (mode == 1) begin
      apb_transfer(1'b1, CTRL, post, rdata, slverr, aborted);
      if (slverr || aborted) fail("APB write right after the APB reset was not performed");
      track_write(CTRL, post);
    end else begin
      apb_transfer(1'b0, post[11:0], '0, rdata, slverr, aborted);
      if (slverr || aborted) fail("APB read right after the APB reset was not performed");
      if (rdata !== data) fail($sformatf("read of %h right after the APB reset gave %h, expected %h", post[11:0],
                                         rdata, data));
    end
  endtask

  // Scan mode with both resets driven straight through, then back to functional mode
  task automatic scan_reset_step(input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    int reference;

    // Enter scan mode between transfers, with scan_en low
    apb_align();
    scan_mode = 1'b1;
    $display("  scan_mode set at %0t ps", $realtime);
    repeat (2) @(posedge pclk);
    #0.1;

    // Check that both domains run
    apb_write(CTRL, 32'h2);
    apb_write(RUN_COUNT, data);
    apb_write(OVERFLOW_COUNT, ~data);
    apb_check(CTRL, 32'h2, 32'hFFFFFFFF);
    apb_check(RUN_COUNT, data, 32'hFFFFFFFF);
    apb_check(OVERFLOW_COUNT, ~data, 32'hFFFFFFFF);

    // Reset the core from rst_n alone
    apb_align();
    rst_n = 1'b0;
    apb_transfer(1'b1, RUN_COUNT, ~data, rdata, slverr, aborted);
    if (!slverr || aborted) fail("APB write during the core reset in scan mode ended without pslverr");
    repeat (3) @(posedge pclk);
    #2.4;
    rst_n = 1'b1;
    $display("  core reset released in scan mode at %0t ps", $realtime);

    // A transfer in the first pclk cycle after the release meets no core-reset flag in scan mode
    @(posedge pclk);
    #0.1;
    apb_transfer(1'b1, RUN_COUNT, data ^ 32'h1, rdata, slverr, aborted);
    if (slverr || aborted) begin
      fail("APB write right after the core reset in scan mode was not performed");
    end else begin
      run_count = data ^ 32'h1;
    end
    apb_check(CTRL, 32'h0, 32'hFFFFFFFF);
    apb_check(RUN_COUNT, data ^ 32'h1, 32'hFFFFFFFF);
    apb_check(OVERFLOW_COUNT, 32'h0, 32'hFFFFFFFF);

    // Reset the APB side from presetn alone, timing a read from an idle bridge before it
    apb_write(CTRL, 32'h2);
    repeat (4) @(posedge pclk);
    apb_check(CTRL, 32'h2, 32'hFFFFFFFF);
    reference = access_edges;
    apb_align();
    presetn = 1'b0;
    for (int k = 0; k < 3; k++) begin
      @(posedge pclk);
      if (apb_pready !== 1'b0) fail("apb_pready high during the APB reset in scan mode");
      if (sts_irq !== 1'b0 || sts_active !== 1'b0) fail("status outputs high during the APB reset in scan mode");
    end
    #2.4;
    presetn = 1'b1;
    $display("  APB reset released in scan mode at %0t ps", $realtime);

    // The first transfer after the release is not held, since the bridge leaves reset at once
    @(posedge pclk);
    #0.1;
    apb_transfer(1'b0, CTRL, '0, rdata, slverr, aborted);
    if (slverr || aborted) fail("APB read right after the APB reset in scan mode was not performed");
    if (rdata !== 32'h2) fail($sformatf("read of CTRL right after the APB reset in scan mode gave %h", rdata));
    if (access_edges > reference + 1) begin
      fail($sformatf("first read after the APB reset in scan mode waited %0d edges, %0d before the reset",
                     access_edges, reference));
    end

    // Leave scan mode under a normal reset of both domains
    apb_align();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    scan_mode = 1'b0;
    repeat (2) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    #0.4;
    rst_n = 1'b1;
    $display("  scan_mode cleared and both resets released at %0t ps", $realtime);
    repeat (4) @(posedge pclk);
    #0.1;
  endtask

  // Stop clk low after a rising edge
  task automatic stop_clk();
    @(posedge clk);
    #(clk_period * 0.2);
    clk_running = 1'b0;
    @(negedge clk);
    $display("  clk stopped at %0t ps", $realtime);
  endtask

  // Start clk again at least five pclk cycles after a given time, well away from the pclk edges
  task automatic restart_clk(input realtime after);
    while ($realtime < after + 5.0 * PCLK_PERIOD) @(posedge pclk);
    #2.3;
    clk_running = 1'b1;
    $display("  clk started again at %0t ps", $realtime);
  endtask

  // Check a transfer made while the core is held in reset, which must end with pslverr
  task automatic expect_caught(input string what, input bit slverr, input bit aborted);
    if (aborted) begin
      fail($sformatf("%s aborted", what));
    end else if (access_edges > access_limit) begin
      // Reported by the APB master already
    end else if (!slverr) begin
      fail($sformatf("%s ended without pslverr while the core was held in reset", what));
    end else begin
      $display("  %s ended with pslverr after %0d pclk cycles", what, access_edges + 1);
    end
  endtask

  // Wait until five whole pclk cycles have passed since the core left reset, then start just after an edge
  task automatic wait_core_running();
    int waited;
    waited = 0;
    while (core_left_edge < 0 && waited < 1000) begin
      @(posedge pclk);
      waited++;
    end
    if (core_left_edge < 0) begin
      fail("the core did not leave reset");
      return;
    end
    while (pclk_edges < core_left_edge + 6) @(posedge pclk);
    #0.1;
  endtask

  // Measure the flag that the transfer logic reads, from the fall of rst_n and from the core leaving reset
  task automatic check_flag_edges(input string what);
    int set_count;
    int clear_count;
    if (!probe || !probe_bound) return;
    set_count = flag_set_edge - reset_fall_edge;
    if (reset_fall_near) begin
      $display("  %s: rst_n fell at a pclk edge, flag set not judged", what);
    end else begin
      $display("  %s: flag seen set at pclk edge %0d after rst_n fell", what, set_count);
      if (set_count < FLAG_SET_MIN || set_count > FLAG_SET_MAX) begin
        fail($sformatf("%s: flag seen set at pclk edge %0d after rst_n fell, expected %0d to %0d", what, set_count,
                       FLAG_SET_MIN, FLAG_SET_MAX));
      end
    end
    clear_count = flag_clear_edge - core_left_edge;
    if (core_left_near) begin
      $display("  %s: the core left reset at a pclk edge, flag release not judged", what);
    end else begin
      $display("  %s: flag seen clear at pclk edge %0d after the core left reset", what, clear_count);
      if (clear_count < FLAG_CLEAR_MIN || clear_count > FLAG_CLEAR_MAX) begin
        fail($sformatf("%s: flag seen clear at pclk edge %0d after the core left reset, expected %0d to %0d", what,
                       clear_count, FLAG_CLEAR_MIN, FLAG_CLEAR_MAX));
      end
    end
  endtask

  // Once the core runs, RUN_COUNT holds its reset value and takes a write; then judge the flag
  task automatic check_after_reset(input string what, input logic [31:0] post);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    wait_core_running();
    apb_transfer(1'b0, RUN_COUNT, '0, rdata, slverr, aborted);
    if (slverr || aborted) begin
      fail($sformatf("%s: read five pclk cycles after the core left reset was not performed", what));
    end else if (rdata !== run_count) begin
      fail($sformatf("%s: RUN_COUNT read %h once the core ran, expected %h", what, rdata, run_count));
    end
    apb_write(RUN_COUNT, post);
    apb_check(RUN_COUNT, post, 32'hFFFFFFFF);
    check_flag_edges(what);
  endtask

  // Power-up with clk stopped: both resets low and released, transfers before clk starts, then clk
  task automatic power_up_step(input logic [31:0] data, input logic [31:0] post);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    realtime start;

    // Stop clk, then drop both resets, as at a power-up whose clk starts late
    apb_align();
    stop_clk();
    #0.5;
    presetn = 1'b0;
    rst_n = 1'b0;
    $display("  both resets low at %0t ps with clk stopped", $realtime);

    // Check the outputs with both resets low
    repeat (2) @(posedge pclk);
    #0.1;
    if (cmd_ready !== 1'b0 || src_ready !== 1'b0) begin
      fail($sformatf("ready outputs not low at power-up with rst_n low (cmd_ready %b, src_ready %b)", cmd_ready,
                     src_ready));
    end
    if (apb_pready !== 1'b0 || sts_irq !== 1'b0 || sts_active !== 1'b0) begin
      fail("apb_pready or the status outputs not low at power-up with presetn low");
    end

    // Release presetn, then rst_n, with clk stopped
    #1.3;
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    #2.4;
    rst_n = 1'b1;
    $display("  both resets released at %0t ps with clk stopped", $realtime);

    // Write in the first pclk cycle after the release, then read, before clk starts
    @(posedge pclk);
    #0.1;
    start = $realtime;
    apb_transfer(1'b1, RUN_COUNT, data, rdata, slverr, aborted);
    expect_caught("write before clk starts", slverr, aborted);
    apb_align();
    apb_transfer(1'b0, RUN_COUNT, '0, rdata, slverr, aborted);
    expect_caught("read before clk starts", slverr, aborted);
    restart_clk(start);
    check_after_reset("power-up", post);
  endtask

  // Core reset released with clk stopped, and transfers before clk runs again
  task automatic stopped_release_step(input int mode, input int delay, input logic [31:0] data,
                                      input logic [31:0] post);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    realtime stopped;
    realtime start;
    if (mode == 0) begin
      // Drop rst_n with clk running, then stop clk
      @(posedge clk);
      #(clk_period * 0.7);
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      stop_clk();
      stopped = $realtime;
    end else begin
      // Stop clk, then drop rst_n
      stop_clk();
      stopped = $realtime;
      #0.5;
      rst_n = 1'b0;
    end

    // Release rst_n with clk still stopped
    #(stopped + delay - $realtime);
    rst_n = 1'b1;
    $display("  rst_n released at %0t ps, %0d ns after clk stopped", $realtime, delay);

    // Write and read five pclk cycles after the release, with the core still held in reset
    repeat (6) @(posedge pclk);
    #0.1;
    start = $realtime;
    apb_transfer(1'b1, RUN_COUNT, data, rdata, slverr, aborted);
    expect_caught("write with clk stopped", slverr, aborted);
    apb_align();
    apb_transfer(1'b0, RUN_COUNT, '0, rdata, slverr, aborted);
    expect_caught("read with clk stopped", slverr, aborted);
    restart_clk(start);
    check_after_reset(mode == 0 ? "release with clk stopped" : "reset and release with clk stopped", post);
  endtask

  // Core reset with clk stopped while the bridge waits for the acknowledge of a finished write to fall
  task automatic held_acknowledge_step(input logic [31:0] data, input logic [31:0] post);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;

    // Stop clk at the pclk edge that ends a write, before the core can see the request fall
    apb_align();
    fork
      apb_transfer(1'b1, RUN_COUNT, data, rdata, slverr, aborted);
      begin
        @(posedge apb_pready or negedge apb_psel);
        clk_running = 1'b0;
      end
    join
    if (slverr || aborted) begin
      fail("write before clk stopped was not performed");
    end else begin
      track_write(RUN_COUNT, data);
    end
    $display("  clk stopped at the end of a write, at %0t ps", $realtime);

    // Drop rst_n and start a transfer, which must end while clk is stopped
    repeat (3) @(posedge pclk);
    #3.7;
    rst_n = 1'b0;
    apb_align();
    apb_transfer(1'b0, RUN_COUNT, '0, rdata, slverr, aborted);
    expect_caught("read with the acknowledge held", slverr, aborted);

    // Release rst_n, then start clk
    repeat (3) @(posedge pclk);
    #2.4;
    rst_n = 1'b1;
    restart_clk($realtime);
    check_after_reset("reset with the acknowledge held", post);
  endtask

  // Core reset a few ps before the pclk edge that ends the setup phase of a transfer
  task automatic setup_edge_step(input int mode, input int early, input logic [11:0] address,
                                 input logic [31:0] data, input logic [31:0] post);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    realtime previous;
    realtime last;
    realtime setup_end;
    realtime fall;
    string what;
    what = $sformatf("%s caught %0d ps before its setup edge", mode == 1 ? "write" : "read", early);

    // Predict the edge that ends the setup phase from the last two
    apb_align();
    @(posedge pclk);
    previous = $realtime;
    @(posedge pclk);
    last = $realtime;
    #0.1;
    setup_end = last + (last - previous);

    fork
      apb_transfer(mode == 1, address, data, rdata, slverr, aborted);
      begin
        #(setup_end - $realtime - 0.001 * early);
        rst_n = 1'b0;
        fall = $realtime;
        @(posedge pclk);
        if (int'(($realtime - fall) * 1000.0) != early || $realtime - setup_end > 0.0005
            || setup_end - $realtime > 0.0005) begin
          fail($sformatf("%s: rst_n fell at %0t ps, not %0d ps before the setup edge", what, fall, early));
        end
      end
    join
    expect_caught(what, slverr, aborted);

    // Release rst_n a few pclk edges later, away from the clk edges
    repeat (4) @(posedge pclk);
    @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    check_after_reset(what, post);
  endtask

  // Time a CTRL write that clears EXPOSE: cmd_ready is last high at the edge at which it lands
  task automatic calibrate_step(input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    int start;
    int landing;
    bit steady;
    wait_until("cmd_ready before the calibration write", 0, 3);
    expose_state = 2;
    apb_idle();
    start = cycle;
    apb_transfer(1'b1, CTRL, data, rdata, slverr, aborted);
    if (slverr || aborted) fail("calibration write to CTRL ended with pslverr");
    repeat (4) @(negedge clk);
    landing = ready_high_edge;
    steady = 1'b1;
    for (int e = start; e <= landing; e++) begin
      if (!ready_log[e % 1024]) steady = 1'b0;
    end
    if (request_cycle != request_predicted && !request_on_edge) begin
      fail($sformatf("the bridge raised its request at edge %0d, not at edge %0d after an idle gap", request_cycle,
                     request_predicted));
    end
    if (!steady || landing <= request_cycle || landing > cycle - 3) begin
      fail($sformatf("cmd_ready did not stay high until the calibration write landed (request at edge %0d, last high %0d)",
                     request_cycle, landing));
    end else if (request_on_edge) begin
      $display("  calibration request on a clk edge, not used");
    end else begin
      if (landing_offset >= 0 && landing - request_cycle != landing_offset) begin
        fail($sformatf("a CTRL write landed %0d edges after its request, earlier %0d", landing - request_cycle,
                       landing_offset));
      end
      landing_offset = landing - request_cycle;
      $display("  CTRL write landed %0d edges after its request", landing_offset);
    end
    track_write(CTRL, data);
  endtask

  // A register write and a halting error near one edge. The bench releases the commands so that the
  // error's halt edge falls offset edges after the write's expected landing, then places the write
  // before, at or after the halt edge from the calibrated landing and checks that case's outcome.
  task automatic meeting_step(input int kind, input int offset, input int error_offset, input int label,
                              input logic [11:0] address, input int limit, input logic [31:0] data,
                              input logic [31:0] expectations);
    logic [31:0] rdata;
    logic [31:0] status;
    logic [3:0] expected;
    bit slverr;
    bit aborted;
    bit known;
    bit follower_taken;
    int first;
    int error_index;
    int release_edge;
    int landing;
    int accepted;
    int placed;
    string placement;
    if (landing_offset < 0) begin
      fail("meeting step before a calibration");
      return;
    end
    wait_until("cmd_ready before the meeting", 0, 3);
    first = cmd_position;
    error_index = first + error_offset;
    if (kind != MEETING_STATUS) expose_state = 2;
    halt_enable = (kind == MEETING_STATUS) ? halt_enable : 2;
    apb_idle();
    release_edge = request_predicted + landing_offset + offset - 3 - error_offset;
    fork
      apb_transfer(1'b1, address, data, rdata, slverr, aborted);
      begin
        while (cycle < release_edge) @(negedge clk);
        if (limit > cmd_limit) cmd_limit = limit;
      end
    join
    if (slverr || aborted) fail($sformatf("meeting write to %h ended with pslverr", address));
    wait_until("the last output of the meeting", 0, 2);
    repeat (30) @(negedge clk);

    // Drop what the halt or the write left untaken
    if (cmd_position < limit) begin
      cmd_skip_target = limit;
      cmd_skip_request = 1'b1;
      @(negedge clk);
    end

    // Place the write against the halt edge
    accepted = accept_edge[error_index];
    landing = request_cycle + landing_offset;
    known = !request_on_edge && request_cycle == request_predicted;
    placed = 0;
    if (accepted < 0) begin
      if (kind != MEETING_EXPOSE) fail($sformatf("the error of the meeting (command %0d) was not taken", error_index));
      placement = "before the error";
    end else if (landing <= accepted) begin
      placement = "before the halt edge";
    end else if (landing == accepted + 1) begin
      placement = "at the halt edge";
      placed = 1;
    end else begin
      placement = $sformatf("%0d edges after the halt edge", landing - accepted - 1);
      placed = 2;
    end
    if (!known) placement = $sformatf("not placed, request at edge %0d%s", request_cycle,
                                      request_on_edge ? " on a clk edge" : "");
    expected = expectations[4 * placed +: 4];

    // CTRL and the halt as the ports show it
    apb_read(CTRL, rdata);
    if (known) begin
      if (rdata[2:0] !== expected[2:0]) begin
        fail($sformatf("meeting %0d, write %s: CTRL %h, expected %h", label, placement, rdata, expected[2:0]));
      end
    end else if (rdata[2:0] !== expectations[2:0] && rdata[2:0] !== expectations[6:4]
                 && rdata[2:0] !== expectations[10:8]) begin
      fail($sformatf("meeting %0d: CTRL %h fits no placement of the write", label, rdata));
    end
    if (kind == MEETING_CTRL && accepted >= 0 && (ready_high_edge > accepted) != rdata[0]) begin
      fail($sformatf("meeting %0d: cmd_ready %s after the error, but EXPOSE reads %b", label,
                     (ready_high_edge > accepted) ? "rose again" : "stayed low", rdata[0]));
    end
    if (kind != MEETING_CTRL && accepted >= 0) begin
      if (ready_log[(accepted + 2) % 1024]) fail($sformatf("meeting %0d: cmd_ready high after the halt edge", label));
      follower_taken = accept_edge[error_index + 1] >= 0;
      if (known && follower_taken != expectations[16 + placed]) begin
        fail($sformatf("meeting %0d, write %s: the command after the error %s taken", label, placement,
                       follower_taken ? "was" : "was not"));
      end
      if (follower_taken && accept_edge[error_index + 1] != accepted + 1) begin
        fail($sformatf("meeting %0d: the command after the error was taken at edge %0d, not %0d", label,
                       accept_edge[error_index + 1], accepted + 1));
      end
    end

    // SEQ_ERROR after a clear at the halt edge
    apb_read(STATUS, status);
    if (kind == MEETING_STATUS) begin
      if (known && status[1] !== expectations[12 + placed]) begin
        fail($sformatf("meeting %0d, write %s: SEQ_ERROR %b, expected %b", label, placement, status[1],
                       expectations[12 + placed]));
      end
      status_seq_error = status[1];
    end else begin
      if (accepted >= 0 && status[1] !== 1'b1) fail($sformatf("meeting %0d: SEQ_ERROR clear after the error", label));
      if (accepted >= 0) status_seq_error = 1'b1;
    end

    // Bench state from the case that happened
    expose_state = int'(rdata[0]);
    irq_enable = rdata[1];
    irq_known = 1'b1;
    halt_enable = int'(rdata[2]);
    if (kind != MEETING_CTRL) active_state = 2;
    if (label < MAX_LABELS) begin
      meeting_tries[label]++;
      if (known && placed == 1) meeting_exact[label]++;
    end
    $display("  meeting %0d offset %0d: write at edge %0d, error taken at edge %0d, write %s", label, offset, landing,
             accepted, placement);
  endtask

  task automatic meetings_done(input logic [31:0] mask);
    for (int label = 0; label < MAX_LABELS; label++) begin
      if (mask[label]) begin
        $display("  meeting %0d: %0d of %0d repetitions at the halt edge", label, meeting_exact[label],
                 meeting_tries[label]);
        if (meeting_exact[label] == 0) fail($sformatf("meeting %0d never met the halt edge exactly", label));
      end
    end
  endtask

  task automatic wait_inactive();
    logic [31:0] data;
    int polls;
    polls = 0;
    active_state = 2;
    forever begin
      apb_read(STATUS, data);
      if (data[2] === 1'b0) break;
      polls++;
      if (polls > 100) begin
        fail("ACTIVE did not clear after exposure enable was cleared");
        break;
      end
    end
    if (data[1:0] !== {status_seq_error, status_overflow}) begin
      fail($sformatf("STATUS %h at the end of the sequence, expected %h", data, expected_status()));
    end
    active_state = 0;
    clear_sequence();
  endtask

  // Wait for a stream position, the last output or cmd_ready, failing after 5000 cycles with no progress
  task automatic wait_until(input string what, input int target, input int which);
    int idle;
    int progress;
    int seen;
    idle = 0;
    seen = -1;
    forever begin
      if (which == 0 && cmd_position >= target) break;
      if (which == 1 && src_position >= target) break;
      if (which == 2 && pending_index.size() == 0) break;
      if (which == 3 && cmd_ready === 1'b1) break;
      @(negedge clk);
      progress = cmd_accepts + src_accepts + outputs;
      idle = (progress == seen) ? idle + 1 : 0;
      seen = progress;
      if (idle > 5000) begin
        fail($sformatf("%s did not happen", what));
        report_position();
        break;
      end
    end
  endtask

  task automatic release_commands(input int limit, input int delay);
    fork
      begin
        repeat (delay) @(negedge clk);
        if (limit > cmd_limit) cmd_limit = limit;
      end
    join_none
  endtask

  function automatic string step_text(input logic [127:0] step);
    logic [119:0] packed_text;
    string text;
    text = "";
    packed_text = {step[119:96], step[95:64], step[63:32], step[31:0]};
    for (int k = 14; k >= 0; k--) begin
      if (packed_text[8 * k +: 8] != 8'd0) text = $sformatf("%s%c", text, packed_text[8 * k +: 8]);
    end
    return text;
  endfunction

  task automatic finish_run();
    wait_until("the last output", 0, 2);
    repeat (20) @(negedge clk);
    for (int g = 1; g < 256; g++) begin
      if (group_mask[g] != 32'hFF) begin
        $display("  race group %0d: tile matched table states %05b (bit k set: k words new)", g, group_mask[g] & 31);
      end
    end
    $display("  %0d commands and %0d beats accepted, %0d runs out, %0d flagged", cmd_accepts, src_accepts,
             outputs, flagged);
    if (outputs == 0) begin
      fail("no run left the east port, so the latency was not measured");
    end else begin
      if (latency_min != LATENCY || latency_max != LATENCY) begin
        fail($sformatf("latency from %0d to %0d cycles", latency_min, latency_max));
      end
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (stopping) begin
      // Already ended by the error limit or the watchdog
    end else if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    stopping = 1'b1;
    $finish;

    // Block until the simulator ends the time step, so nothing prints after the verdict
    forever @(negedge clk);
  endtask

  task automatic report_throughput();
    int span;
    span = last_output_edge - first_output_edge + 1;
    if (outputs == 0) begin
      fail("no output to measure throughput");
    end else if (outputs == span) begin
      $display("FIGURE pixels_per_cycle 32");
    end else begin
      $display("FIGURE pixels_per_cycle %0.3f", 32.0 * outputs / span);
      fail($sformatf("%0d runs left over %0d cycles", outputs, span));
    end
  endtask

  // Read the four case files of one script, and stop the run if its script does not start with a time limit
  task automatic read_cases(input string name);
    for (int k = 0; k < MAX_STEPS; k++) script[k] = '0;
    for (int k = 0; k < MAX_COMMANDS; k++) commands[k] = '0;
    for (int k = 0; k < MAX_TILES; k++) tiles[k] = '0;
    for (int k = 0; k < MAX_ALTERNATIVES; k++) alternatives[k] = '0;
    for (int g = 0; g < 256; g++) group_mask[g] = 32'hFF;
    for (int k = 0; k < MAX_COMMANDS; k++) accept_edge[k] = -1;
    $readmemh({case_folder, "/", name, "/script.hex"}, script);
    $readmemh({case_folder, "/", name, "/commands.hex"}, commands);
    $readmemh({case_folder, "/", name, "/tiles.hex"}, tiles);
    $readmemh({case_folder, "/", name, "/alternatives.hex"}, alternatives);
    if (script[0][127:120] != OP_LIMIT) begin
      $display("ERROR: %s/%s/script.hex is missing or does not start with a time limit", case_folder, name);
      $display("BENCH FAIL");
      stopping = 1'b1;
      $finish;
      forever @(negedge clk);
    end
  endtask

  // Start the script given with +then once every run of the first one has left
  // Its first step resets both sides, so the streams start again from command and beat 0.
  task automatic start_next_script();
    wait_until("the last output before the next script", 0, 2);
    repeat (20) @(negedge clk);
    if (cmd_position != cmd_limit || src_position != src_limit) begin
      fail($sformatf("%s ended with commands or beats not taken (command %0d of %0d, beat %0d of %0d)", test_name,
                     cmd_position, cmd_limit, src_position, src_limit));
    end
    read_cases(next_name);
    if (script[1][127:120] != OP_POWER_UP) begin
      fail($sformatf("%s/%s/script.hex does not open with a power-up step", case_folder, next_name));
      finish_run();
    end
    cmd_position = 0;
    cmd_limit = 0;
    cmd_gap_count = 0;
    src_position = 0;
    src_limit = 0;
    script_start_ns = $time;
    $display("script %s from %0t ps", next_name, $realtime);
    next_name = "";
  endtask

  // Run one script up to its end step
  task automatic run_script();
    logic [127:0] step;
    logic [7:0] op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    for (int pc = 0; pc < MAX_STEPS; pc++) begin
      step = script[pc];
      op = step[127:120];
      a = step[119:96];
      b = step[95:64];
      c = step[63:32];
      d = step[31:0];
      case (op)
        OP_END: begin
          if (!stopping) $display("step %0d: end of script at %0t ps", pc, $realtime);
          return;
        end
        OP_APB_WRITE: apb_write(b[11:0], c);
        OP_APB_READ: apb_check(b[11:0], c, d);
        OP_READ_STATUS: apb_check(STATUS, expected_status(), status_mask());
        OP_READ_COUNTERS: begin
          apb_check(RUN_COUNT, run_count, 32'hFFFFFFFF);
          apb_check(OVERFLOW_COUNT, overflow_count, 32'hFFFFFFFF);
        end
        OP_CMD_GO: begin
          @(negedge clk);
          if (c != 0) release_commands(int'(b), int'(c));
          else if (int'(b) > cmd_limit) cmd_limit = int'(b);
        end
        OP_SRC_GO: begin
          @(negedge clk);
          src_limit = int'(b);
        end
        OP_WAIT_CMD: wait_until($sformatf("acceptance of command %0d", b), int'(b), 0);
        OP_WAIT_SRC: wait_until($sformatf("acceptance of beat %0d", b), int'(b), 1);
        OP_WAIT_OUT: wait_until("the last output", 0, 2);
        OP_WAIT_CLK: repeat (int'(b)) @(negedge clk);
        OP_CMD_SKIP: begin
          @(negedge clk);
          cmd_skip_target = int'(b);
          cmd_limit = int'(b);
          cmd_skip_request = 1'b1;
          @(negedge clk);
        end
        OP_SRC_SKIP: begin
          @(negedge clk);
          src_skip_target = int'(b);
          src_limit = int'(b);
          src_skip_request = 1'b1;
          @(negedge clk);
        end
        OP_WAIT_INACTIVE: wait_inactive();
        OP_MARK: begin
          if (a == 1 && !stopping) $display("FIGURE idle_start_ns %0d", $time);
          if (a == 2 && !stopping) $display("FIGURE idle_end_ns %0d", $time);
          if (a == 3) report_throughput();
        end
        OP_CHECK_STS: check_status_pins();
        OP_CORE_RESET: core_reset_step(int'(a[3:0]), int'(a[11:4]), b[11:0], c, d);
        OP_APB_RESET: apb_reset_step(int'(a[3:0]), int'(a[11:4]), b[11:0], c, d);
        OP_SCAN_RESET: scan_reset_step(c);
        OP_CALIBRATE: calibrate_step(c);
        OP_MEETING: meeting_step(int'(a[3:0]), int'(a[7:4]) - 8, int'(a[15:8]), int'(a[23:16]), b[11:0],
                                 int'(b[31:16]), c, d);
        OP_MEETINGS_DONE: meetings_done(b);
        OP_WAIT_READY: wait_until("cmd_ready", 0, 3);
        OP_LIMIT: begin
          watchdog_ns = script_start_ns + longint'(b) * 1000;
          if (c != 0) access_limit = int'(c);
        end
        OP_POWER_UP: begin
          if (pc == 1) power_up_step(c, d);
          else fail("power-up step not right after the time limit");
        end
        OP_STOPPED_RELEASE: stopped_release_step(int'(a[3:0]), int'(a[15:8]), c, d);
        OP_HELD_ACKNOWLEDGE: held_acknowledge_step(c, d);
        OP_SETUP_EDGE_RESET: setup_edge_step(int'(a[3:0]), int'(a[15:8]), b[11:0], c, d);
        OP_NOTE: if (!stopping) $display("step %0d at %0t ps: %s", pc, $realtime, step_text(step));
        default: begin
          fail($sformatf("unknown script step %h", op));
          finish_run();
        end
      endcase
    end
    fail("script has no end");
    finish_run();
  endtask

  // Script interpreter
  initial begin
    for (int k = 0; k < 1024; k++) ready_log[k] = 1'b0;
    for (int k = 0; k < MAX_LABELS; k++) begin
      meeting_exact[k] = 0;
      meeting_tries[k] = 0;
    end
    pending_index.delete();
    pending_edge.delete();
    clear_sequence();
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME given");
      $display("BENCH FAIL");
      stopping = 1'b1;
      $finish;
      forever @(negedge clk);
    end
    if (!$value$plusargs("then=%s", next_name)) next_name = "";
    probe = $test$plusargs("probe");

    // Read the cases from +cases=FOLDER when a patched copy of the sources runs from the project's root
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    read_cases(test_name);

    // Both resets from time 0
    repeat (20) @(posedge clk);
    repeat (3) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    #0.4;
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    judging = 1'b1;
    @(negedge clk);
    $display("run %s%s, clk period %0.3f ns, pclk period %0.3f ns", test_name,
             (next_name == "") ? "" : {" then ", next_name}, clk_period, PCLK_PERIOD);
    if (probe && !probe_bound) begin
      fail("+probe given, but no bridge probe is bound, so the core-reset flag cannot be measured");
    end

    run_script();
    if (next_name != "") begin
      start_next_script();
      run_script();
    end
    finish_run();
  end

endmodule
