`timescale 1ns / 1ps

module csr_core_tb;

  localparam logic [5:0] RING_WRITE = 6'h14;
  localparam logic [5:0] RING_READ = 6'h15;
  localparam logic [5:0] FIRST_COUNTER = 6'h20;
  localparam logic [5:0] LAST_COUNTER = 6'h29;
  localparam int RESPONSE_LIMIT = 64;
  localparam int RING_LATENCY = 3;
  localparam longint WATCHDOG_CYCLES = 20_000;

  // window times given to the cycle counter, longest first
  localparam int LONG_WINDOW = 300;
  localparam int SHORT_WINDOW = 120;

  string test_name;
  real period_ns = 10.0;
  real drive_delay;
  int errors = 0;
  longint core_cycle = 0;
  int read_starts = 0;
  int write_starts = 0;
  bit out_of_reset = 1'b0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        clear_n = 1'b1;
  logic        request_valid = 1'b0;
  logic        request_seq = 1'b0;
  logic        request_write = 1'b0;
  logic [5:0]  request_index = '0;
  logic [12:0] ring_address = '0;
  logic [63:0] ring_write_data = '0;
  logic        core_ready;
  logic        core_ring_idle;
  logic        response_valid;
  logic        response_seq;
  logic        response_error;
  logic [63:0] response_data;
  logic        event_accepted = 1'b0;
  logic        event_dropped = 1'b0;
  logic        event_locked = 1'b0;
  logic        event_resync = 1'b0;
  logic        event_window_opened = 1'b0;
  logic        echo_truncated = 1'b0;
  logic        echo_discarded = 1'b0;
  logic        window_first_read = 1'b0;
  logic        window_done = 1'b0;
  logic        ring_idle = 1'b0;
  logic        read1_valid;
  logic [2:0]  read1_bank;
  logic [9:0]  read1_row;
  logic [63:0] read1_data;
  logic        read1_data_valid;
  logic        test_write_valid;
  logic [2:0]  test_bank;
  logic [9:0]  test_row;
  logic [63:0] test_write_data;
  logic        test_write_done;

  csr_core dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear_n            (clear_n),
    .scan_en            (1'b0),
    .request_valid      (request_valid),
    .request_seq        (request_seq),
    .request_write      (request_write),
    .request_index      (request_index),
    .ring_address       (ring_address),
    .ring_write_data    (ring_write_data),
    .core_ready         (core_ready),
    .core_ring_idle     (core_ring_idle),
    .response_valid     (response_valid),
    .response_seq       (response_seq),
    .response_error     (response_error),
    .response_data      (response_data),
    .event_accepted     (event_accepted),
    .event_dropped      (event_dropped),
    .event_locked       (event_locked),
    .event_resync       (event_resync),
    .event_window_opened(event_window_opened),
    .echo_truncated     (echo_truncated),
    .echo_discarded     (echo_discarded),
    .window_first_read  (window_first_read),
    .window_done        (window_done),
    .ring_idle          (ring_idle),
    .read1_valid        (read1_valid),
    .read1_bank         (read1_bank),
    .read1_row          (read1_row),
    .read1_data         (read1_data),
    .read1_data_valid   (read1_data_valid),
    .test_write_valid   (test_write_valid),
    .test_bank          (test_bank),
    .test_row           (test_row),
    .test_write_data    (test_write_data),
    .test_write_done    (test_write_done)
  );

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0.1f ns (cycle %0d): %s", $realtime, core_cycle, text);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk) begin
    core_cycle++;
    if (core_cycle == WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not end");
      finish_run();
    end
  end

  task automatic wait_cycles(input int cycles);
    repeat (cycles)
      @(posedge clk);
    #(drive_delay);
  endtask

  // ring model
  function automatic logic [63:0] ring_word(input logic [2:0] bank, input logic [9:0] row);
    return {16'hC0DE, 13'(bank), 3'(row), 22'(row * 4099), 10'(row)};
  endfunction

  logic [RING_LATENCY-1:0] read_stage = '0;
  logic [RING_LATENCY-1:0] write_stage = '0;
  logic [63:0] read_word = '0;

  always @(posedge clk) begin
    read_stage <= {read_stage[RING_LATENCY-2:0], read1_valid};
    write_stage <= {write_stage[RING_LATENCY-2:0], test_write_valid};
    if (read1_valid && out_of_reset) begin
      read_starts++;
      read_word <= ring_word(read1_bank, read1_row);
    end
    if (test_write_valid && out_of_reset) begin
      write_starts++;
      if (test_bank != ring_address[12:10] || test_row != ring_address[9:0] || test_write_data != ring_write_data)
        fail($sformatf("ring write to bank %0d row %0d with 0x%016h, expected bank %0d row %0d with 0x%016h",
                       test_bank, test_row, test_write_data, ring_address[12:10], ring_address[9:0], ring_write_data));
    end
  end

  assign read1_data_valid = read_stage[RING_LATENCY-1];
  assign read1_data = read1_data_valid ? read_word : '0;
  assign test_write_done = write_stage[RING_LATENCY-1];

  function automatic string access(input logic write);
    if (write)
      return "write";
    return "read";
  endfunction

  // one request, answered once with its own sequence bit
  task automatic request(input logic write, input logic [5:0] index, output logic error, output logic [63:0] data);
    int waited;
    request_seq = ~response_seq;
    request_write = write;
    request_index = index;
    request_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      #(drive_delay);
      waited++;
    end while (!(response_valid && response_seq == request_seq) && waited < RESPONSE_LIMIT);
    if (waited == RESPONSE_LIMIT)
      fail($sformatf("no response to %s of index 0x%02h in %0d cycles", access(write), index, RESPONSE_LIMIT));
    error = response_error;
    data = response_data;
    request_valid = 1'b0;
    wait_cycles(1);
    if (response_valid)
      fail($sformatf("response to index 0x%02h still valid after the request fell", index));
  endtask

  task automatic expect_response(input logic write, input logic [5:0] index, input logic error,
                                 input logic [63:0] data);
    logic error_seen;
    logic [63:0] data_seen;
    request(write, index, error_seen, data_seen);
    if (error_seen !== error)
      fail($sformatf("%s of index 0x%02h answered with error %b, expected %b", access(write), index,
                     error_seen, error));
    else if (!error && !write && data_seen !== data)
      fail($sformatf("read of index 0x%02h gave 0x%016h, expected 0x%016h", index, data_seen, data));
  endtask

  // events
  task automatic pulse(ref logic line, input int count);
    repeat (count) begin
      line = 1'b1;
      wait_cycles(1);
      line = 1'b0;
      wait_cycles(1);
    end
  endtask

  task automatic window(input int cycles);
    window_first_read = 1'b1;
    wait_cycles(1);
    window_first_read = 1'b0;
    wait_cycles(cycles - 1);
    window_done = 1'b1;
    wait_cycles(1);
    window_done = 1'b0;
  endtask

  // counter values after count_events, by index from 0x20
  function automatic logic [63:0] counter_value(input logic [5:0] index);
    case (index)
      6'h20: return 64'd1;
      6'h21: return 64'd5;
      6'h22: return 64'd3;
      6'h23: return 64'd4;
      6'h24: return 64'd6;
      6'h25: return 64'd2;
      6'h26: return 64'd7;
      6'h27: return 64'd9;
      6'h28: return 64'(SHORT_WINDOW);
      6'h29: return 64'(LONG_WINDOW);
      default: return 'x;
    endcase
  endfunction

  task automatic count_events();
    pulse(event_accepted, 1);
    pulse(event_dropped, 2);
    pulse(event_locked, 3);
    pulse(event_resync, 4);
    pulse(event_window_opened, 6);
    pulse(echo_truncated, 7);
    pulse(echo_discarded, 9);
    window(LONG_WINDOW);
    wait_cycles(20);
    window(SHORT_WINDOW);
    wait_cycles(4);
  endtask

  // Every read and write index while the ring is busy. Only reads of 0x20
  // to 0x29 are counters, and the unused codes 0x2A to 0x2F share their
  // upper bits, so they must come back with the error flag.
  task automatic index_sweep();
    int reads = read_starts;
    int writes = write_starts;
    for (int index = 0; index < 64; index++) begin
      logic counter;
      counter = 6'(index) >= FIRST_COUNTER && 6'(index) <= LAST_COUNTER;
      expect_response(1'b0, 6'(index), !counter, counter ? counter_value(6'(index)) : '0);
      expect_response(1'b1, 6'(index), 1'b1, '0);
    end
    if (read_starts != reads || write_starts != writes)
      fail($sformatf("%0d ring reads and %0d ring writes started while the ring was busy", read_starts - reads,
                     write_starts - writes));
  endtask

  task automatic ring_access(input logic [2:0] bank, input logic [9:0] row, input logic [63:0] word);
    int reads = read_starts;
    int writes = write_starts;
    logic refused = bank > 3'd5;
    ring_address = {bank, row};
    ring_write_data = word;
    expect_response(1'b1, RING_WRITE, refused, '0);
    expect_response(1'b0, RING_READ, refused, ring_word(bank, row));
    if (read_starts - reads != int'(!refused) || write_starts - writes != int'(!refused))
      fail($sformatf("bank %0d: %0d ring reads and %0d ring writes started", bank, read_starts - reads,
                     write_starts - writes));
  endtask

  task automatic ring_accesses();
    ring_idle = 1'b1;
    wait_cycles(3);
    if (core_ring_idle !== 1'b1)
      fail("core_ring_idle did not follow ring_idle");
    for (int bank = 0; bank < 8; bank++)
      ring_access(3'(bank), 10'(bank * 117 + 5), {32'hFACE_0000 | 32'(bank), 32'(bank * 7919)});
    expect_response(1'b0, RING_WRITE, 1'b1, '0);
    expect_response(1'b1, RING_READ, 1'b1, '0);
    ring_idle = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "requests";
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns * 0.2;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = !clk;
      end
    join_none

    // the counters are gated, so only a falling rst_n clears them
    #(drive_delay);
    rst_n = 1'b0;
    clear_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    clear_n = 1'b1;
    out_of_reset = 1'b1;
    wait_cycles(2);
    if (core_ready !== 1'b1)
      fail("core_ready did not rise after reset");

    case (test_name)
      "requests": begin
        count_events();
        index_sweep();
        ring_accesses();
        index_sweep();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
