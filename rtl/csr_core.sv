module csr_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_n,
  input  logic        scan_en,

  input  logic        request_valid,
  input  logic        request_seq,
  input  logic        request_write,
  input  logic [5:0]  request_index,
  input  logic [12:0] ring_address,
  input  logic [63:0] ring_write_data,
  output logic        core_ready,
  output logic        core_ring_idle,
  output logic        response_valid,
  output logic        response_seq,
  output logic        response_error,
  output logic [63:0] response_data,

  input  logic        event_accepted,
  input  logic        event_dropped,
  input  logic        event_locked,
  input  logic        event_resync,
  input  logic        event_window_opened,
  input  logic        echo_truncated,
  input  logic        echo_discarded,
  input  logic        window_first_read,
  input  logic        window_done,
  input  logic        ring_idle,

  output logic        read1_valid,
  output logic [2:0]  read1_bank,
  output logic [9:0]  read1_row,
  input  logic [63:0] read1_data,
  input  logic        read1_data_valid,
  output logic        test_write_valid,
  output logic [2:0]  test_bank,
  output logic [9:0]  test_row,
  output logic [63:0] test_write_data,
  input  logic        test_write_done
);

  localparam logic [5:0] RING_WRITE = 6'h14;
  localparam logic [5:0] RING_READ = 6'h15;
  localparam int COUNTERS = 8;
  localparam logic [2:0] LAST_BANK = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    RING_WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        accept;
  logic        ring_write;
  logic        ring_read;
  logic        counter_read;
  logic        ring_refused;
  logic        start_write;
  logic        start_read;
  logic        ring_finished;
  logic        access_read;
  logic        ring_idle_stage;
  logic        accepting;
  logic        load_response;
  logic [63:0] response_next;
  logic        ring_clk;
  logic        response_clk;

  logic [COUNTERS-1:0] count_enable;
  logic [15:0]         count [COUNTERS];
  logic [COUNTERS-1:0] count_clk;

  logic [31:0] cycle;
  logic [31:0] window_start [2];
  logic        start_pointer;
  logic        done_pointer;
  logic [31:0] window_cycles;
  logic [31:0] window_cycles_max;
  logic [31:0] finished_cycles;
  logic [1:0]  start_clk;
  logic        cycles_clk;
  logic        cycles_max_clk;

  // ready flag, synchronized in csr
  // the one register csr reads that keeps the asynchronous clear, because its
  // fall is the earliest sign of a core reset and csr samples it through two flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // request decode
  // Every input of the response registers and of their clock gate comes from
  // a register that clears from clear_n, so a reset changes them only on an
  // edge. accepting is therefore a copy of the ready flag on clear_n, and the
  // ring test state is the one that csr sees.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= 1'b1;
    end
  end

  assign accept = (state == IDLE) & request_valid & accepting;
  assign ring_write = request_write & (request_index == RING_WRITE);
  assign ring_read = ~request_write & (request_index == RING_READ);
  assign counter_read = ~request_write & (request_index[5:4] == 2'b10) & (request_index[3:0] <= 4'd9);
  assign ring_refused = ~core_ring_idle | (ring_address[12:10] > LAST_BANK);
  assign start_write = accept & ring_write & ~ring_refused;
  assign start_read = accept & ring_read & ~ring_refused;
  assign ring_finished = (state == RING_WAIT) & (access_read ? read1_data_valid : test_write_done);

  // csr reads the response and RING_IDLE on cfg_clk, so they clear from
  // clear_n, which asserts on a core_clk edge, and never from rst_n. ring_idle
  // clears asynchronously, so it passes two flops on its way to csr.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      state <= IDLE;
      response_valid <= 1'b0;
      response_seq <= 1'b0;
      response_error <= 1'b0;
      access_read <= 1'b0;
      ring_idle_stage <= 1'b0;
      core_ring_idle <= 1'b0;
    end else begin
      ring_idle_stage <= ring_idle;
      core_ring_idle <= ring_idle_stage;
      if (accept) begin
        access_read <= ring_read;
      end
      case (state)
        IDLE: begin
          if (accept) begin
            response_seq <= request_seq;
            if (start_write | start_read) begin
              state <= RING_WAIT;
            end else begin
              state <= RESPOND;
              response_valid <= 1'b1;
              response_error <= ~counter_read;
            end
          end
        end

        RING_WAIT: begin
          if (ring_finished) begin
            state <= RESPOND;
            response_valid <= 1'b1;
            response_error <= 1'b0;
          end
        end

        RESPOND: begin
          if (~request_valid | (request_seq != response_seq)) begin
            state <= IDLE;
            response_valid <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          response_valid <= 1'b0;
        end
      endcase
    end
  end

  // ring access
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      read1_valid <= 1'b0;
      test_write_valid <= 1'b0;
    end else begin
      read1_valid <= start_read;
      test_write_valid <= start_write;
    end
  end

  clock_gate u_ring_gate (
    .clk        (clk),
    .enable     (start_write | start_read),
    .test_enable(scan_en),
    .gated_clk  (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    read1_bank <= ring_address[12:10];
    read1_row <= ring_address[9:0];
    test_write_data <= ring_write_data;
  end

  assign test_bank = read1_bank;
  assign test_row = read1_row;

  // response data
  always_comb begin
    response_next = read1_data;
    if (state == IDLE) begin
      case (request_index[3:0])
        4'd8: response_next = {32'd0, window_cycles};
        4'd9: response_next = {32'd0, window_cycles_max};
        default: response_next = {48'd0, count[request_index[2:0]]};
      endcase
    end
  end

  assign load_response = (accept & counter_read) | ((state == RING_WAIT) & access_read & read1_data_valid);

  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (load_response),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= response_next;
  end

  // event counters
  // cleared from clear_n, with the gates open for it, because they feed the
  // response data
  assign count_enable = {echo_discarded, echo_truncated, window_done, event_window_opened, event_resync,
                         event_locked, event_dropped | event_locked, event_accepted};

  for (genvar n = 0; n < COUNTERS; n++) begin : gen_counter
    clock_gate u_count_gate (
      .clk        (clk),
      .enable     (count_enable[n] | ~clear_n),
      .test_enable(scan_en),
      .gated_clk  (count_clk[n])
    );

    logic [15:0] value;

    always_ff @(posedge count_clk[n]) begin
      if (!clear_n) begin
        value <= 16'd0;
      end else begin
        value <= value + 16'd1;
      end
    end

    assign count[n] = value;
  end

  // window time
  // two start times are kept because the next window starts reading before
  // the last beats of the previous one have left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 32'd0;
      start_pointer <= 1'b0;
      done_pointer <= 1'b0;
    end else begin
      cycle <= cycle + 32'd1;
      if (window_first_read) begin
        start_pointer <= ~start_pointer;
      end
      if (window_done) begin
        done_pointer <= ~done_pointer;
      end
    end
  end

  for (genvar n = 0; n < 2; n++) begin : gen_start
    clock_gate u_start_gate (
      .clk        (clk),
      .enable     (window_first_read & (start_pointer == 1'(n))),
      .test_enable(scan_en),
      .gated_clk  (start_clk[n])
    );

    logic [31:0] value;

    always_ff @(posedge start_clk[n]) begin
      value <= cycle;
    end

    assign window_start[n] = value;
  end

  assign finished_cycles = cycle - window_start[done_pointer];

  clock_gate u_cycles_gate (
    .clk        (clk),
    .enable     (window_done | ~clear_n),
    .test_enable(scan_en),
    .gated_clk  (cycles_clk)
  );

  always_ff @(posedge cycles_clk) begin
    if (!clear_n) begin
      window_cycles <= 32'd0;
    end else begin
      window_cycles <= finished_cycles;
    end
  end

  clock_gate u_cycles_max_gate (
    .clk        (clk),
    .enable     ((window_done & (finished_cycles > window_cycles_max)) | ~clear_n),
    .test_enable(scan_en),
    .gated_clk  (cycles_max_clk)
  );

  always_ff @(posedge cycles_max_clk) begin
    if (!clear_n) begin
      window_cycles_max <= 32'd0;
    end else begin
      window_cycles_max <= finished_cycles;
    end
  end

endmodule
