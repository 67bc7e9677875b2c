// Configuration and status registers

module dsc_regs (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Request from the APB bridge, held in the APB domain
  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,

  // Control and status
  output logic        expose_next,
  output logic        irq,
  input  logic        active,
  input  logic        seq_error,

  // East port events
  input  logic        pix_valid,
  input  logic        pix_overflow,
  input  logic        out_unserved,

  // Table port
  output logic        table_request,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [63:0] table_write_data,
  input  logic        table_grant,
  input  logic [63:0] table_read_data
);

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    EXECUTE,
    TABLE,
    READ_DATA,
    ACK
  } access_state_t;

  access_state_t state;
  access_state_t state_next;
  logic request_seen;
  logic withdrawn;
  logic capture;
  access_state_t answer;

  logic access_clk;
  logic response_clk;
  logic hold_clk;
  logic count_clk;

  logic [9:0] access_address;
  logic access_write;
  logic [31:0] access_data;

  logic table_space;
  logic register_space;
  logic [1:0] register_index;
  logic port_access;
  logic hold_write;
  logic register_write;
  logic write_ctrl;
  logic write_status;
  logic write_run_count;
  logic write_overflow_count;
  logic response_load;
  logic [31:0] register_value;

  logic expose;
  logic irq_enable;
  logic halt_on_error;
  logic halt;
  logic overflow_flag;
  logic seq_error_flag;
  logic [31:0] run_count;
  logic [31:0] overflow_count;
  logic [31:0] held_low;
  logic count_enable;

  // Synchronize the request
  dsc_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // Decode the held access
  assign table_space = access_address[9];
  assign register_space = ~table_space & (access_address[8:2] == '0);
  assign register_index = access_address[1:0];
  assign port_access = table_space & (~access_write | access_address[0]);
  assign hold_write = table_space & access_write & ~access_address[0];

  // Handshake
  // The request can drop before the answer, after a reset of the APB side.
  // Such an access still completes here, but its answer is never raised, so
  // that it cannot pass for the answer to the next request.
  assign capture = (state == IDLE) & request_seen;
  assign answer = (withdrawn || !request_seen) ? IDLE : ACK;

  always_comb begin
    state_next = state;
    case (state)
      WAIT_LOW: begin
        if (!request_seen) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (request_seen) begin
          state_next = EXECUTE;
        end
      end
      EXECUTE: begin
        state_next = port_access ? TABLE : answer;
      end
      TABLE: begin
        if (table_grant) begin
          state_next = access_write ? answer : READ_DATA;
        end
      end
      READ_DATA: begin
        state_next = answer;
      end
      ACK: begin
        if (!request_seen) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = WAIT_LOW;
      end
    endcase
  end

  // Wait for the request to go low after a core reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= WAIT_LOW;
      acknowledge <= 1'b0;
      withdrawn <= 1'b0;
    end else begin
      state <= state_next;
      acknowledge <= state_next == ACK;
      withdrawn <= ~capture & (withdrawn | ~request_seen);
    end
  end

  // Take the access once the request is seen
  dsc_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_address <= request_address;
    access_write <= request_write;
    access_data <= request_data;
  end

  // Register writes
  assign register_write = (state == EXECUTE) & access_write & register_space;
  assign write_ctrl = register_write & (register_index == 2'd0);
  assign write_status = register_write & (register_index == 2'd1);
  assign write_run_count = register_write & (register_index == 2'd2);
  assign write_overflow_count = register_write & (register_index == 2'd3);

  // A sequence error clears exposure enable while HALT_ON_ERROR is set, over a
  // CTRL write in the same cycle. The error is the command unit's registered
  // flag, so the halt takes effect one edge after the erroneous command.
  assign halt = halt_on_error & seq_error;
  assign expose_next = (write_ctrl ? access_data[0] : expose) & ~halt;

  // Control, sticky status and interrupt
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expose <= 1'b0;
      irq_enable <= 1'b0;
      halt_on_error <= 1'b0;
      overflow_flag <= 1'b0;
      seq_error_flag <= 1'b0;
      irq <= 1'b0;
    end else begin
      expose <= expose_next;
      if (write_ctrl) begin
        irq_enable <= access_data[1];
        halt_on_error <= access_data[2];
      end
      overflow_flag <= (overflow_flag & ~(write_status & access_data[0])) | (pix_valid & out_unserved);
      seq_error_flag <= (seq_error_flag & ~(write_status & access_data[1])) | seq_error;
      irq <= irq_enable & (overflow_flag | seq_error_flag);
    end
  end

  // Counters, saturating, a write wins over a count
  assign count_enable = ~reset_n | register_write | pix_valid;

  dsc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!reset_n) begin
      run_count <= '0;
      overflow_count <= '0;
    end else begin
      if (write_run_count) begin
        run_count <= access_data;
      end else if (pix_valid && run_count != '1) begin
        run_count <= run_count + 32'd1;
      end
      if (write_overflow_count) begin
        overflow_count <= access_data;
      end else if (pix_valid && pix_overflow && overflow_count != '1) begin
        overflow_count <= overflow_count + 32'd1;
      end
    end
  end

  // Hold the lower half of a table word until its upper half is written
  dsc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (~reset_n | ((state == EXECUTE) & hold_write)),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!reset_n) begin
      held_low <= '0;
    end else begin
      held_low <= access_data;
    end
  end

  // Table port, waiting while the loader reads
  assign table_request = state == TABLE;
  assign table_write = access_write;
  assign table_address = access_address[8:1];
  assign table_write_data = {access_data, held_low};

  // Read data
  always_comb begin
    register_value = '0;
    if (register_space) begin
      case (register_index)
        2'd0: register_value = {29'b0, halt_on_error, irq_enable, expose};
        2'd1: register_value = {29'b0, active, seq_error_flag, overflow_flag};
        2'd2: register_value = run_count;
        default: register_value = overflow_count;
      endcase
    end
  end

  assign response_load = ((state == EXECUTE) & ~access_write & ~port_access) | (state == READ_DATA);

  dsc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (state == READ_DATA) begin
      response_data <= access_address[0] ? table_read_data[63:32] : table_read_data[31:0];
    end else begin
      response_data <= register_value;
    end
  end

endmodule
