`timescale 1ns/1ps

module tb_csr;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        core_rst_sync_n;
  logic        cfg_rst_sync_n;

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;

  logic        ring_test;
  logic        request_valid;
  logic        request_seq;
  logic        request_write;
  logic [5:0]  request_index;
  logic [12:0] ring_address;
  logic [63:0] ring_write_data;
  logic        core_ready;
  logic        core_clear_n;
  logic        cfg_clear_n;
  logic        core_ring_idle;
  logic        response_valid;
  logic        response_seq;
  logic        response_error;
  logic [63:0] response_data;

  // event pulses: accepted, dropped, locked, resync, opened, truncated, discarded, first read, done
  logic [8:0]  events = '0;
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

  // cfg_clk is core_clk divided by two, its edge 0.3 ns after core_clk's
  always #5 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever begin
      #10 cfg_clk = ~cfg_clk;
    end
  end

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_sync_n),
    .clear_n_out(core_clear_n)
  );

  reset_sync u_cfg_reset (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .test_mode(1'b0),
    .rst_n_out(cfg_rst_sync_n),
    .clear_n_out(cfg_clear_n)
  );

  csr u_csr (
    .clk            (cfg_clk),
    .rst_n          (cfg_rst_sync_n),
    .clear_n        (cfg_clear_n),
    .scan_en        (1'b0),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .ring_test      (ring_test),
    .request_valid  (request_valid),
    .request_seq    (request_seq),
    .request_write  (request_write),
    .request_index  (request_index),
    .ring_address   (ring_address),
    .ring_write_data(ring_write_data),
    .core_ready     (core_ready),
    .core_ring_idle (core_ring_idle),
    .response_valid (response_valid),
    .response_seq   (response_seq),
    .response_error (response_error),
    .response_data  (response_data)
  );

  csr_core u_csr_core (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .clear_n            (core_clear_n),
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
    .event_accepted     (events[0]),
    .event_dropped      (events[1]),
    .event_locked       (events[2]),
    .event_resync       (events[3]),
    .event_window_opened(events[4]),
    .echo_truncated     (events[5]),
    .echo_discarded     (events[6]),
    .window_first_read  (events[7]),
    .window_done        (events[8]),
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

  // stand-in ring: reads return after exactly four cycles, writes after write_delay
  logic [63:0] ring [8192];
  logic [3:0]  read_pipe = '0;
  logic [12:0] read_address [4];
  int          write_delay = 3;
  int          write_timer = 0;
  logic [12:0] write_address;
  logic [63:0] write_word;
  int          ring_reads = 0;
  int          ring_writes = 0;

  initial begin
    for (int n = 0; n < 8192; n++) begin
      ring[n] = {32'hDEAD_0000, 19'd0, 13'(n)};
    end
  end

  always @(posedge core_clk) begin
    read_pipe <= {read_pipe[2:0], read1_valid};
    read_address[0] <= {read1_bank, read1_row};
    for (int n = 1; n < 4; n++) begin
      read_address[n] <= read_address[n-1];
    end
    test_write_done <= 1'b0;
    if (read1_valid) begin
      ring_reads <= ring_reads + 1;
    end
    if (test_write_valid) begin
      ring_writes <= ring_writes + 1;
      write_timer <= write_delay;
      write_address <= {test_bank, test_row};
      write_word <= test_write_data;
    end else if (write_timer == 1) begin
      ring[write_address] <= write_word;
      test_write_done <= 1'b1;
      write_timer <= 0;
    end else if (write_timer > 1) begin
      write_timer <= write_timer - 1;
    end
  end

  assign read1_data_valid = read_pipe[3];
  assign read1_data = ring[read_address[3]];

  int errors = 0;

  task automatic cfg_tick(input int cycles = 1);
    repeat (cycles) @(posedge cfg_clk);
    #1;
  endtask

  task automatic core_tick(input int cycles = 1);
    repeat (cycles) @(posedge core_clk);
    #1;
  endtask

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("FAIL %s: got %08x, expected %08x at %0t", what, got, want, $time);
      errors++;
    end
  endtask

  // AXI4-Lite master; aw_lead delays W behind AW by that many cycles
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, input int aw_lead = 0);
    awaddr = address;
    awvalid = 1'b1;
    if (aw_lead == 0) begin
      wdata = data;
      wstrb = strobe;
      wvalid = 1'b1;
    end
    forever begin
      @(negedge cfg_clk);
      if (aw_lead > 0) begin
        if (awready) begin
          $display("FAIL AW accepted without W");
          errors++;
        end
        aw_lead--;
        if (aw_lead == 0) begin
          cfg_tick();
          wdata = data;
          wstrb = strobe;
          wvalid = 1'b1;
          continue;
        end
      end else if (awready != wready) begin
        $display("FAIL AW and W accepted apart");
        errors++;
      end else if (awready) begin
        break;
      end
      cfg_tick();
    end
    cfg_tick();
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    forever begin
      @(negedge cfg_clk);
      if (bvalid) begin
        break;
      end
      cfg_tick();
    end
    response = bresp;
    cfg_tick();
    bready = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    araddr = address;
    arvalid = 1'b1;
    forever begin
      @(negedge cfg_clk);
      if (arready) begin
        break;
      end
      cfg_tick();
    end
    cfg_tick();
    arvalid = 1'b0;
    rready = 1'b1;
    forever begin
      @(negedge cfg_clk);
      if (rvalid) begin
        break;
      end
      cfg_tick();
    end
    data = rdata;
    response = rresp;
    cfg_tick();
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want, input logic [1:0] want_response);
    logic [31:0] data;
    logic [1:0]  response;
    read(address, data, response);
    check($sformatf("read %03x response", address), 32'(response), 32'(want_response));
    check($sformatf("read %03x data", address), data, want);
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] want_response);
    logic [1:0] response;
    write(address, data, strobe, response);
    check($sformatf("write %03x response", address), 32'(response), 32'(want_response));
  endtask

  task automatic pulse(input int event_number, input int count);
    repeat (count) begin
      events[event_number] = 1'b1;
      core_tick();
      events[event_number] = 1'b0;
      core_tick();
    end
  endtask

  task automatic same_cycle_access();
    fork
      expect_write(12'h00C, 32'h0BAD_CAFE, 4'b1111, OKAY);
      expect_read(12'h00C, 32'h0BAD_CAFE, OKAY);
    join
  endtask

  task automatic core_reset_during_write();
    fork
      expect_write(12'h050, 32'h0, 4'b1111, SLVERR);
      begin
        core_tick(6);
        check("write outstanding", {30'd0, u_csr_core.state}, 32'd1);
        core_rst_n = 1'b0;
      end
    join
  endtask

  task automatic core_reset_during_read();
    fork
      expect_read(12'h054, 32'h0, SLVERR);
      begin
        cfg_tick(3);
        core_tick(1);
        check("read outstanding", {30'd0, u_csr_core.state}, 32'd1);
        core_rst_n = 1'b0;
      end
    join
  endtask

  task automatic cfg_reset_during_write(input int delay, input logic [12:0] address);
    ring[address] = {32'hCAFE_0000, 19'd0, address};
    expect_write(12'h040, 32'h0000_0A4D, 4'b1111, OKAY);
    expect_write(12'h044, 32'(delay), 4'b1111, OKAY);
    expect_write(12'h004, 32'h1, 4'b1111, OKAY);
    write_delay = delay;
    awaddr = 12'h050;
    awvalid = 1'b1;
    wvalid = 1'b1;
    wstrb = 4'b1111;
    bready = 1'b1;
    wait (awready);
    cfg_tick(4);
    check("write outstanding", {30'd0, u_csr_core.state}, 32'd1);
    cfg_rst_n = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    // the synchronous copy clears ring_test on the third edge
    cfg_tick(3);
    check("ring_test in cfg reset", 32'(ring_test), 32'h0);

    // a read held at the port through the reset, served after it
    araddr = 12'h00C;
    arvalid = 1'b1;
    cfg_rst_n = 1'b1;
    expect_read(12'h00C, 32'h0, OKAY);

    // the core still owes the old write; the next ring read must get its own data
    expect_write(12'h040, 32'(address), 4'b1111, OKAY);
    check("old write pending", 32'(write_timer != 0), 32'h1);
    expect_read(12'h054, 32'(address), OKAY);
    expect_read(12'h04C, 32'hCAFE_0000, OKAY);
    check("old write finished", ring[13'h0A4D][31:0], 32'(delay));
    expect_read(12'h080, 32'h3, OKAY);
    expect_read(12'h004, 32'h0, OKAY);
    write_delay = 3;
  endtask

  // no transfer is accepted while the cfg domain is in reset
  always @(negedge cfg_clk) begin
    if (!cfg_rst_sync_n && (awready || wready || arready || bvalid || rvalid)) begin
      $display("FAIL AXI4-Lite handshake signal high in cfg reset at %0t", $time);
      errors++;
    end
  end

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    int          reads_before;
    int          writes_before;

    cfg_tick(3);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_tick(4);

    // identification and cfg registers
    expect_read(12'h000, 32'h4C44_0001, OKAY);
    expect_read(12'h008, 32'h0000_0002, OKAY);
    expect_read(12'h004, 32'h0, OKAY);
    expect_write(12'h00C, 32'hAABB_CCDD, 4'b1111, OKAY);
    expect_write(12'h00C, 32'h1122_3344, 4'b0101, OKAY);
    expect_read(12'h00C, 32'hAA22_CC44, OKAY);
    expect_write(12'h004, 32'hFFFF_FFFF, 4'b1111, OKAY);
    expect_read(12'h004, 32'h1, OKAY);
    check("ring_test", 32'(ring_test), 32'h1);
    expect_write(12'h004, 32'h0, 4'b1110, OKAY);
    expect_read(12'h004, 32'h1, OKAY);
    expect_write(12'h004, 32'h0, 4'b0001, OKAY);
    check("ring_test", 32'(ring_test), 32'h0);
    expect_write(12'h040, 32'hFFFF_FFFF, 4'b1111, OKAY);
    expect_read(12'h040, 32'h0000_1FFF, OKAY);
    expect_write(12'h040, 32'h0000_0000, 4'b0010, OKAY);
    expect_read(12'h040, 32'h0000_00FF, OKAY);

    // unlisted and read-only
    expect_write(12'h100, 32'h1, 4'b1111, SLVERR);
    expect_read(12'h100, 32'h0, SLVERR);
    expect_read(12'h00D, 32'h0, SLVERR);
    expect_read(12'hFFC, 32'h0, SLVERR);
    expect_write(12'h000, 32'h1234_5678, 4'b1111, OKAY);
    expect_read(12'h000, 32'h4C44_0001, OKAY);
    expect_write(12'h080, 32'h1234_5678, 4'b1111, OKAY);
    expect_write(12'h054, 32'h1234_5678, 4'b1111, OKAY);
    expect_read(12'h050, 32'h0, OKAY);

    // AW ahead of W
    write(12'h00C, 32'h5555_0000, 4'b1111, response, 3);
    check("late W response", 32'(response), 32'(OKAY));
    expect_read(12'h00C, 32'h5555_0000, OKAY);

    // write and read of one register in the same cycle: the write goes first
    same_cycle_access();

    // ring access before RING_IDLE, then with it
    reads_before = ring_reads;
    writes_before = ring_writes;
    expect_write(12'h040, 32'h0000_0A4D, 4'b1111, OKAY);
    expect_write(12'h044, 32'h0123_4567, 4'b1111, OKAY);
    expect_write(12'h048, 32'h89AB_CDEF, 4'b1111, OKAY);
    expect_write(12'h050, 32'h0, 4'b1111, SLVERR);
    expect_read(12'h054, 32'h0, SLVERR);
    check("ring untouched", 32'(ring_reads + ring_writes), 32'(reads_before + writes_before));
    ring_idle = 1'b1;
    cfg_tick(2);
    expect_read(12'h008, 32'h0000_0003, OKAY);
    expect_write(12'h050, 32'h0, 4'b1111, OKAY);
    check("ring word", ring[13'h0A4D][31:0], 32'h0123_4567);
    check("ring word", ring[13'h0A4D][63:32], 32'h89AB_CDEF);
    ring[13'h0A4E] = 64'hFEDC_BA98_7654_3210;
    expect_write(12'h040, 32'h0000_0A4E, 4'b0011, OKAY);
    expect_read(12'h054, 32'h7654_3210, OKAY);
    expect_read(12'h04C, 32'hFEDC_BA98, OKAY);
    expect_write(12'h040, 32'h0000_1800, 4'b1111, OKAY);
    expect_read(12'h054, 32'h0, SLVERR);
    expect_write(12'h050, 32'h0, 4'b1111, SLVERR);
    expect_read(12'h04C, 32'hFEDC_BA98, OKAY);
    expect_write(12'h040, 32'h0000_17FF, 4'b1111, OKAY);
    ring[13'h17FF] = 64'h1111_2222_3333_4444;
    expect_read(12'h054, 32'h3333_4444, OKAY);
    expect_read(12'h04C, 32'h1111_2222, OKAY);

    // counters
    for (int n = 0; n < 7; n++) begin
      pulse(n, n + 1);
    end
    expect_read(12'h080, 32'd1, OKAY);
    expect_read(12'h084, 32'd5, OKAY);
    expect_read(12'h088, 32'd3, OKAY);
    expect_read(12'h08C, 32'd4, OKAY);
    expect_read(12'h090, 32'd5, OKAY);
    expect_read(12'h094, 32'd0, OKAY);
    expect_read(12'h098, 32'd6, OKAY);
    expect_read(12'h09C, 32'd7, OKAY);

    // window time with two windows in flight
    events[7] = 1'b1;
    core_tick();
    events[7] = 1'b0;
    core_tick(49);
    events[7] = 1'b1;
    core_tick();
    events[7] = 1'b0;
    core_tick(199);
    events[8] = 1'b1;
    core_tick();
    events[8] = 1'b0;
    core_tick(29);
    events[8] = 1'b1;
    core_tick();
    events[8] = 1'b0;
    core_tick();
    expect_read(12'h0A0, 32'd230, OKAY);
    expect_read(12'h0A4, 32'd250, OKAY);
    expect_read(12'h094, 32'd2, OKAY);

    // core reset alone, with a ring write outstanding
    write_delay = 40;
    core_reset_during_write();
    expect_read(12'h008, 32'h0000_0000, OKAY);
    expect_read(12'h080, 32'h0, SLVERR);
    expect_write(12'h00C, 32'h600D_F00D, 4'b1111, OKAY);
    expect_read(12'h00C, 32'h600D_F00D, OKAY);

    // and with a ring read outstanding
    core_rst_n = 1'b1;
    write_delay = 3;
    wait (u_csr.core_ready_sync);
    cfg_tick();
    core_reset_during_read();
    core_tick(5);

    // access in the first cycle after the core reset ends
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    expect_read(12'h080, 32'h0, SLVERR);
    wait (u_csr.core_ready_sync);
    cfg_tick();
    expect_read(12'h080, 32'h0, OKAY);
    expect_read(12'h0A4, 32'h0, OKAY);
    expect_read(12'h008, 32'h0000_0003, OKAY);
    expect_read(12'h00C, 32'h600D_F00D, OKAY);

    // cfg reset alone, at two phases of the stale response against cfg_clk
    pulse(0, 3);
    cfg_reset_during_write(40, 13'h0123);
    cfg_reset_during_write(41, 13'h0456);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
