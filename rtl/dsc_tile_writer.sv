// Tile writer

module dsc_tile_writer
  import dsc_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     rst_n,
  input  logic                     scan_mode,
  input  logic                     scan_en,

  // West port
  input  logic                     src_valid,
  output logic                     src_ready,
  input  logic [2*WORD_BITS-1:0]   src_data,

  // Sequence state
  input  logic                     expose_next,
  input  logic                     sequence_running,
  input  logic                     sequence_end,
  input  logic [1:0]               buffer_free,
  output logic [1:0]               fill_done,

  // Even source rows
  output logic                     west_write_valid,
  output logic                     west_write_buffer,
  output logic [7:0]               west_write_address,
  output logic [2*WORD_BITS-1:0]   west_write_data,

  // Odd source rows
  output logic                     east_write_valid,
  output logic                     east_write_buffer,
  output logic [7:0]               east_write_address,
  output logic [2*WORD_BITS-1:0]   east_write_data
);

  logic src_ready_q;
  logic ready_reset_n;
  logic accept;
  logic fill_buffer;
  logic fill_buffer_next;
  logic [8:0] beat;
  logic offered_last;
  logic tile_complete;

  logic source_valid;
  logic source_odd;
  logic source_buffer;
  logic [7:0] source_address;
  logic [1:0][WORD_BITS-1:0] source_data;

  logic [1:0] source_clk;
  logic [1:0] west_clk;
  logic [1:0] east_clk;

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

  assign src_ready = src_ready_q & ready_reset_n;
  assign accept = src_valid & src_ready;

  // Move to the other buffer after beat 511
  // The beat count trails the port by the source register, so that the port
  // only selects between values prepared from registers.
  assign offered_last = source_valid ? (beat == 9'd510) : (beat == 9'd511);
  assign tile_complete = accept & offered_last;
  assign fill_buffer_next = fill_buffer ^ tile_complete;

  // Fill state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      src_ready_q <= 1'b0;
      fill_buffer <= 1'b0;
      beat <= '0;
      fill_done <= '0;
      source_valid <= 1'b0;
      west_write_valid <= 1'b0;
      east_write_valid <= 1'b0;
    end else begin
      src_ready_q <= expose_next & sequence_running & buffer_free[fill_buffer_next];
      if (sequence_end) begin
        fill_buffer <= 1'b0;
        beat <= '0;
      end else begin
        fill_buffer <= fill_buffer_next;
        if (source_valid) begin
          beat <= beat + 9'd1;
        end
      end
      fill_done <= {tile_complete & fill_buffer, tile_complete & ~fill_buffer};
      source_valid <= accept;
      west_write_valid <= source_valid & ~source_odd;
      east_write_valid <= source_valid & source_odd;
    end
  end

  // Source register, one gate per word
  for (genvar w = 0; w < 2; w++) begin : g_source
    logic [WORD_BITS-1:0] word;

    dsc_clock_gate u_source_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (source_clk[w])
    );

    always_ff @(posedge source_clk[w]) begin
      word <= src_data[w*WORD_BITS +: WORD_BITS];
    end

    assign source_data[w] = word;
  end

  always_ff @(posedge source_clk[0]) begin
    source_buffer <= fill_buffer;
  end

  // Beat k lands at {row[6:1], k mod 4} of its row parity's group
  assign source_address = {beat[8:3], beat[1:0]};
  assign source_odd = beat[2];

  // Group registers before the SRAM pins, one gate per word
  for (genvar w = 0; w < 2; w++) begin : g_group
    logic [WORD_BITS-1:0] west_word;
    logic [WORD_BITS-1:0] east_word;

    dsc_clock_gate u_west_gate (
      .clk         (clk),
      .enable      (source_valid & ~source_odd),
      .test_enable (scan_en),
      .gated_clk   (west_clk[w])
    );

    dsc_clock_gate u_east_gate (
      .clk         (clk),
      .enable      (source_valid & source_odd),
      .test_enable (scan_en),
      .gated_clk   (east_clk[w])
    );

    always_ff @(posedge west_clk[w]) begin
      west_word <= source_data[w];
    end

    always_ff @(posedge east_clk[w]) begin
      east_word <= source_data[w];
    end

    assign west_write_data[w*WORD_BITS +: WORD_BITS] = west_word;
    assign east_write_data[w*WORD_BITS +: WORD_BITS] = east_word;
  end

  always_ff @(posedge west_clk[0]) begin
    west_write_buffer <= source_buffer;
    west_write_address <= source_address;
  end

  always_ff @(posedge east_clk[0]) begin
    east_write_buffer <= source_buffer;
    east_write_address <= source_address;
  end

endmodule
