`timescale 1ns / 1ps

module directed_tb;

  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SCRATCH = 12'h00C;
  localparam logic [11:0] ADDR_RING_ADDR = 12'h040;
  localparam logic [11:0] ADDR_RING_WDATA_LO = 12'h044;
  localparam logic [11:0] ADDR_RING_WDATA_HI = 12'h048;
  localparam logic [11:0] ADDR_RING_RDATA_HI = 12'h04C;
  localparam logic [11:0] ADDR_RING_WRITE = 12'h050;
  localparam logic [11:0] ADDR_RING_READ = 12'h054;
  localparam logic [11:0] ADDR_ECHOES_ACCEPTED = 12'h080;
  localparam logic [11:0] ADDR_ECHOES_DROPPED = 12'h084;
  localparam logic [11:0] ADDR_DROPPED_LOCKED = 12'h088;
  localparam logic [11:0] ADDR_RESYNCS = 12'h08C;
  localparam logic [11:0] ADDR_WINDOWS_OPENED = 12'h090;
  localparam logic [11:0] ADDR_WINDOWS_DONE = 12'h094;
  localparam logic [11:0] ADDR_ECHOES_TRUNCATED = 12'h098;
  localparam logic [11:0] ADDR_ECHOES_DISCARDED = 12'h09C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam longint GAP_CYCLES = 2_844_416;
  localparam longint PULSE_CYCLES = 11_111;

  string case_name;
  int errors = 0;
  longint cycle_limit = 2_000_000;

  // ports
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [3:0] scan_out;
  logic [63:0] s_axis_echo_tdata = '0;
  logic s_axis_echo_tvalid = 1'b0;
  logic s_axis_echo_tready;
  logic s_axis_echo_tuser = 1'b0;
  logic s_axis_echo_tlast = 1'b0;
  logic [79:0] m_axis_beam_tdata;
  logic m_axis_beam_tvalid;
  logic m_axis_beam_tlast;
  logic [7:0] m_axis_beam_tuser;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

  lohr_ddp dut (
    .core_clk           (core_clk),
    .cfg_clk            (cfg_clk),
    .core_rst_n         (core_rst_n),
    .cfg_rst_n          (cfg_rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (4'b0000),
    .scan_out           (scan_out),
    .s_axis_echo_tdata  (s_axis_echo_tdata),
    .s_axis_echo_tvalid (s_axis_echo_tvalid),
    .s_axis_echo_tready (s_axis_echo_tready),
    .s_axis_echo_tuser  (s_axis_echo_tuser),
    .s_axis_echo_tlast  (s_axis_echo_tlast),
    .m_axis_beam_tdata  (m_axis_beam_tdata),
    .m_axis_beam_tvalid (m_axis_beam_tvalid),
    .m_axis_beam_tready (1'b1),
    .m_axis_beam_tlast  (m_axis_beam_tlast),
    .m_axis_beam_tuser  (m_axis_beam_tuser),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready)
  );

  axil_master axil (
    .clk     (cfg_clk),
    .rst_n   (cfg_rst_n),
    .awaddr  (s_axil_awaddr),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  // clocks, cfg_clk toggles 0.3 ns after every core_clk rising edge
  always #5 core_clk = !core_clk;

  always @(posedge core_clk) begin
    #0.3;
    cfg_clk = !cfg_clk;
  end

  // beam monitor
  longint core_cycle = 0;
  int beats_out = 0;
  int windows_out = 0;
  longint last_beat_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (m_axis_beam_tvalid) begin
      beats_out++;
      last_beat_cycle = core_cycle;
      if (m_axis_beam_tlast)
        windows_out++;
    end
  end

  // window opens, seen at the ring controller
  int opens_seen = 0;

  always @(posedge core_clk)
    if (dut.u_ring_ctrl.event_window_opened)
      opens_seen++;

  // slot owners, for the check that no window spans a header gap
  int slot_tag [96];
  bit slot_after_gap [96];
  bit gap_passed = 1'b0;
  int windows_after_gap = 0;
  int mixed_windows = 0;

  always @(negedge core_clk) begin
    if (dut.u_ring_ctrl.decision_valid && dut.u_ring_ctrl.decision_keep) begin
      slot_tag[dut.u_ring_ctrl.decision_slot] = int'(dut.u_echo_demux.header_tag);
      slot_after_gap[dut.u_ring_ctrl.decision_slot] = gap_passed;
    end
    if (gap_passed && dut.u_ring_ctrl.open_window)
      check_gap_window(int'(dut.u_ring_ctrl.open_first));
  end

  function automatic void check_gap_window(input int first);
    int older = 0;
    int slot;
    for (int k = 0; k < 64; k++) begin
      slot = (first + k) % 96;
      if (!slot_after_gap[slot])
        older++;
    end
    windows_after_gap++;
    $display("  window on tags %0d..%0d opened at core cycle %0d, %0d of its echoes from before the gap",
             slot_tag[first], slot_tag[(first + 63) % 96], core_cycle, older);
    if (older != 0) begin
      mixed_windows++;
      fail($sformatf("window on tags %0d..%0d holds %0d echoes from before the gap",
                     slot_tag[first], slot_tag[(first + 63) % 96], older));
    end
  endfunction

  function automatic int slots_holding(input logic [1:0] state);
    int count = 0;
    for (int i = 0; i < 96; i++)
      if (dut.u_ring_ctrl.slot_state[i] == state)
        count++;
    return count;
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  task automatic core_wait(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
    #1;
  endtask

  // echo source
  longint header_cycle = 0;

  task automatic send_beat(input logic [63:0] data, input logic user, input logic last);
    bit taken;
    s_axis_echo_tdata = data;
    s_axis_echo_tuser = user;
    s_axis_echo_tlast = last;
    s_axis_echo_tvalid = 1'b1;
    forever begin
      @(negedge core_clk);
      taken = s_axis_echo_tready;
      @(posedge core_clk);
      #1;
      if (taken)
        break;
    end
    if (user)
      header_cycle = core_cycle;
    s_axis_echo_tvalid = 1'b0;
    s_axis_echo_tuser = 1'b0;
    s_axis_echo_tlast = 1'b0;
  endtask

  function automatic logic [63:0] header(input int tag);
    logic [63:0] word;
    word = '0;
    word[9:0] = 10'(tag);
    word[45:22] = 24'(tag * 7919);
    word[61:46] = 16'(tag * 331);
    return word;
  endfunction

  function automatic logic [63:0] sample_pair(input int tag, input int beat);
    return {16'(tag * 3 + beat), 16'(beat * 5), 16'(tag), 16'(beat)};
  endfunction

  task automatic send_header(input int tag, input bit only);
    send_beat(header(tag), 1'b1, only);
  endtask

  task automatic send_data(input int tag, input int first, input int last);
    for (int j = first; j <= last; j++)
      send_beat(sample_pair(tag, j), 1'b0, j == 63);
  endtask

  task automatic send_echo(input int tag);
    send_header(tag, 1'b0);
    send_data(tag, 0, 63);
  endtask

  // the header beat is taken on core edge target, so the headers' decisions lie exactly that far apart
  task automatic send_echo_at(input int tag, input longint target);
    if (core_cycle >= target)
      fail($sformatf("header %0d is due at core cycle %0d, already passed", tag, target));
    else
      core_wait(int'(target - 1 - core_cycle));
    send_header(tag, 1'b0);
    if (header_cycle != target)
      fail($sformatf("header %0d taken at core cycle %0d, due at %0d", tag, header_cycle, target));
    send_data(tag, 0, 63);
  endtask

  // register access
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    axil.read(address, data, resp);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp);
    axil.write(address, data, 4'hF, 0, 0, resp);
  endtask

  task automatic read_counter(input logic [11:0] address, output int value);
    logic [31:0] data;
    logic [1:0] resp;
    reg_read(address, data, resp);
    if (resp !== OKAY)
      fail($sformatf("counter 0x%03h read gave response %0d", address, resp));
    value = int'(data);
  endtask

  task automatic expect_counter(input logic [11:0] address, input string name, input int expected);
    int value;
    read_counter(address, value);
    $display("  %-18s %0d (expected %0d)", name, value, expected);
    if (value != expected)
      fail($sformatf("%s is %0d, expected %0d", name, value, expected));
  endtask

  task automatic show_counters();
    int value;
    read_counter(ADDR_ECHOES_ACCEPTED, value);
    $display("  ECHOES_ACCEPTED    %0d", value);
    read_counter(ADDR_ECHOES_DROPPED, value);
    $display("  ECHOES_DROPPED     %0d", value);
    read_counter(ADDR_DROPPED_LOCKED, value);
    $display("  DROPPED_LOCKED     %0d", value);
    read_counter(ADDR_RESYNCS, value);
    $display("  RESYNCS            %0d", value);
    read_counter(ADDR_WINDOWS_OPENED, value);
    $display("  WINDOWS_OPENED     %0d", value);
    read_counter(ADDR_WINDOWS_DONE, value);
    $display("  WINDOWS_DONE       %0d", value);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    logic [1:0] resp;
    for (int i = 0; i < 100; i++) begin
      reg_read(ADDR_STATUS, status, resp);
      if (resp === OKAY && status[1])
        return;
    end
    fail("STATUS.CORE_READY did not rise");
  endtask

  task automatic wait_ring_idle(input int limit, output longint cycles);
    logic [31:0] status;
    logic [1:0] resp;
    longint start;
    start = core_cycle;
    forever begin
      reg_read(ADDR_STATUS, status, resp);
      if (resp === OKAY && status[0])
        break;
      if (core_cycle - start > limit) begin
        fail($sformatf("STATUS.RING_IDLE did not rise within %0d cycles", limit));
        break;
      end
    end
    cycles = core_cycle - start;
  endtask

  function automatic logic [63:0] pattern(input int bank, input int row);
    return 64'((bank * 1024 + row + 1)) * 64'h9E37_79B9_7F4A_7C15;
  endfunction

  task automatic ring_write(input int bank, input int row, input logic [63:0] data, output logic [1:0] resp);
    logic [1:0] local_resp;
    reg_write(ADDR_RING_ADDR, 32'(bank << 10 | row), local_resp);
    reg_write(ADDR_RING_WDATA_LO, data[31:0], local_resp);
    reg_write(ADDR_RING_WDATA_HI, data[63:32], local_resp);
    reg_write(ADDR_RING_WRITE, 32'h0, resp);
  endtask

  task automatic ring_read(input int bank, input int row, output logic [63:0] data, output logic [1:0] resp);
    logic [1:0] local_resp;
    logic [31:0] low;
    logic [31:0] high;
    reg_write(ADDR_RING_ADDR, 32'(bank << 10 | row), local_resp);
    reg_read(ADDR_RING_READ, low, resp);
    reg_read(ADDR_RING_RDATA_HI, high, local_resp);
    data = {high, low};
  endtask

  function automatic int slot_bank(input int slot, input int word);
    return (slot + word) % 6;
  endfunction

  function automatic int slot_row(input int slot, input int word);
    return 64 * (slot / 6) + word;
  endfunction

  task automatic start_up();
    core_wait(4);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_wait(8);
    wait_core_ready();
  endtask

  // The ring holds tags 200 to 263 (N = 263) and one window. Echoes resume
  // 600 pulse periods after header N with N+600 to N+663, then header-only
  // echoes up to N+1024 and a full echo N+1025 (tag 264).
  task automatic case_gap_600();
    int base = 200;
    int newest = base + 63;
    longint last_header;

    cycle_limit = 7_200_000;
    for (int tag = base; tag <= newest; tag++)
      send_echo(tag);
    last_header = header_cycle;
    core_wait(9000);
    $display("ring filled with tags %0d..%0d, windows out %0d", base, newest, windows_out);
    expect_counter(ADDR_WINDOWS_OPENED, "WINDOWS_OPENED", 1);
    expect_counter(ADDR_RESYNCS, "RESYNCS", 1);

    // silence of 600 pulse periods
    core_wait(int'(last_header + 600 * PULSE_CYCLES - 10 - core_cycle));
    $display("after 600 pulse periods without a header: %0d slots complete, %0d not empty",
             slots_holding(2'd2), 96 - slots_holding(2'd0));
    if (slots_holding(2'd0) != 96)
      fail("the ring still holds echoes from before the gap");
    gap_passed = 1'b1;
    send_echo_at((newest + 600) % 1024, last_header + 600 * PULSE_CYCLES);
    for (int step = 601; step <= 662; step++)
      send_echo((newest + step) % 1024);
    core_wait(400);
    $display("after full echoes N+600..N+662 (tags %0d..%0d):", (newest + 600) % 1024, (newest + 662) % 1024);
    expect_counter(ADDR_RESYNCS, "RESYNCS", 2);
    expect_counter(ADDR_ECHOES_DROPPED, "ECHOES_DROPPED", 0);
    expect_counter(ADDR_ECHOES_ACCEPTED, "ECHOES_ACCEPTED", 127);
    expect_counter(ADDR_WINDOWS_OPENED, "WINDOWS_OPENED", 1);

    send_echo((newest + 663) % 1024);
    core_wait(400);
    $display("after N+663, the 64th echo after the gap:");
    expect_counter(ADDR_WINDOWS_OPENED, "WINDOWS_OPENED", 2);
    for (int i = 0; i < 20 && windows_out < 2; i++)
      core_wait(1000);
    if (windows_out < 2)
      fail($sformatf("%0d windows out, the window on N+600..N+663 did not finish", windows_out));

    for (int step = 664; step <= 1024; step++)
      send_header((newest + step) % 1024, 1'b1);
    send_echo((newest + 1025) % 1024);
    core_wait(400);
    $display("after header-only echoes N+664..N+1024 and the full echo N+1025 (tag %0d):", (newest + 1025) % 1024);
    expect_counter(ADDR_ECHOES_ACCEPTED, "ECHOES_ACCEPTED", 490);
    expect_counter(ADDR_ECHOES_DROPPED, "ECHOES_DROPPED", 0);
    expect_counter(ADDR_DROPPED_LOCKED, "DROPPED_LOCKED", 0);
    expect_counter(ADDR_RESYNCS, "RESYNCS", 2);
    expect_counter(ADDR_WINDOWS_OPENED, "WINDOWS_OPENED", 2);
    expect_counter(ADDR_ECHOES_TRUNCATED, "ECHOES_TRUNCATED", 361);
    $display("  windows opened after the gap %0d, %0d of them with echoes from before it", windows_after_gap,
             mixed_windows);
    if (windows_after_gap != 1)
      fail($sformatf("%0d windows opened after the gap, expected the one on N+600..N+663", windows_after_gap));
    show_counters();
  endtask

  // A header 255 pulse periods after the last follows the tag table, and one
  // 257 pulse periods after the next resynchronizes.
  task automatic case_gap_threshold();
    int base = 40;
    int newest = base + 63;
    longint last_header;

    cycle_limit = 6_000_000;
    for (int tag = base; tag <= newest; tag++)
      send_echo(tag);
    last_header = header_cycle;
    core_wait(9000);
    expect_counter(ADDR_WINDOWS_OPENED, "WINDOWS_OPENED", 1);

    // one pulse period short
    core_wait(int'(last_header + GAP_CYCLES - PULSE_CYCLES - 10 - core_cycle));
    $display("%0d cycles after header %0d: %0d slots complete", core_cycle - last_header, newest,
             slots_holding(2'd2));
    if (slots_holding(2'd2) != 64)
      fail("the ring lost its echoes short of the header gap");
    send_echo_at(newest + 1, last_header + GAP_CYCLES - PULSE_CYCLES);
    last_header = header_cycle;
    core_wait(400);
    $display("after echo %0d, 255 pulse periods on:", newest + 1);
    expect_counter(ADDR_RESYNCS, "RESYNCS", 1);
    expect_counter(ADDR_ECHOES_ACCEPTED, "ECHOES_ACCEPTED", 65);
    expect_counter(ADDR_WINDOWS_OPENED, "WINDOWS_OPENED", 2);

    // one pulse period past
    core_wait(int'(last_header + GAP_CYCLES + PULSE_CYCLES - 10 - core_cycle));
    $display("%0d cycles after header %0d: %0d slots not empty", core_cycle - last_header, newest + 1,
             96 - slots_holding(2'd0));
    if (slots_holding(2'd0) != 96)
      fail("the ring still holds echoes after the header gap");
    gap_passed = 1'b1;
    send_echo_at(newest + 2, last_header + GAP_CYCLES + PULSE_CYCLES);
    core_wait(400);
    $display("after echo %0d, 257 pulse periods on:", newest + 2);
    expect_counter(ADDR_RESYNCS, "RESYNCS", 2);
    expect_counter(ADDR_ECHOES_ACCEPTED, "ECHOES_ACCEPTED", 66);
    expect_counter(ADDR_ECHOES_DROPPED, "ECHOES_DROPPED", 0);
    expect_counter(ADDR_WINDOWS_OPENED, "WINDOWS_OPENED", 2);
    show_counters();
  endtask

  // an echo eight places early: tags up to n = base + 62 in order, then
  // n+9, n+1 .. n+8, n+10
  task automatic case_early_by_eight();
    int base = 300;
    int n = base + 62;
    int order [10];

    for (int tag = base; tag <= n; tag++)
      send_echo(tag);
    core_wait(200);
    expect_counter(ADDR_WINDOWS_OPENED, "WINDOWS_OPENED", 0);

    order[0] = n + 9;
    for (int i = 1; i <= 8; i++)
      order[i] = n + i;
    order[9] = n + 10;
    foreach (order[i])
      send_echo(order[i] % 1024);
    core_wait(400);

    $display("after n+9, n+1 .. n+8, n+10 (n = %0d):", n);
    expect_counter(ADDR_RESYNCS, "RESYNCS", 1);
    expect_counter(ADDR_ECHOES_DROPPED, "ECHOES_DROPPED", 0);
    expect_counter(ADDR_WINDOWS_OPENED, "WINDOWS_OPENED", 10);
    show_counters();
  endtask

  // core reset alone with a ring read outstanding, swept over the core cycle
  // of the reset after the read's AR and over its phase to the cfg_clk edge
  task automatic case_core_reset_ring_read();
    logic [31:0] data;
    logic [1:0] resp;
    logic [63:0] word;
    logic [63:0] expected;
    longint cycles;
    realtime reset_time;
    bit ack_at_reset;
    bit waiting_at_reset;
    int start_count;
    int slverr_count = 0;
    int okay_count = 0;

    reg_write(ADDR_CONTROL, 32'h1, resp);
    wait_ring_idle(2000, cycles);
    expected = pattern(2, 77);
    ring_write(2, 77, expected, resp);
    if (resp !== OKAY)
      fail($sformatf("ring write in the ring test gave response %0d", resp));

    for (int delay = 0; delay < 8; delay++) begin
      for (int phase = 0; phase < 2; phase++) begin
        reg_write(ADDR_RING_ADDR, 32'(2 << 10 | 77), resp);
        start_count = axil.ar_count;
        fork
          reg_read(ADDR_RING_READ, data, resp);
          begin
            wait (axil.ar_count != start_count);
            repeat (delay)
              @(posedge core_clk);
            // 0.1 ns after a core edge lies just before a cfg_clk edge
            #(phase == 0 ? 0.1 : 4.0);
            ack_at_reset = dut.u_csr_core.response_valid;
            // a request outstanding, or issued at the next edge
            waiting_at_reset = dut.u_csr.request_valid || dut.u_csr.issue;
            core_rst_n = 1'b0;
            reset_time = $realtime;
          end
        join
        $display("  delay %0d phase %0d: csr waiting %0d, ack %0d at reset, response %0d, data 0x%08h, rvalid %0.1f ns after reset",
                 delay, phase, waiting_at_reset, ack_at_reset, resp, data, axil.read_valid_time - reset_time);
        // an access that the core has already answered may still finish with OKAY
        if (resp === SLVERR && waiting_at_reset)
          slverr_count++;
        else if (resp === OKAY && data === expected[31:0] && (ack_at_reset || !waiting_at_reset))
          okay_count++;
        else
          fail($sformatf("delay %0d phase %0d: response %0d data 0x%08h with ack %0d at reset",
                         delay, phase, resp, data, ack_at_reset));

        core_wait(6);
        reg_read(ADDR_RING_READ, data, resp);
        if (resp !== SLVERR)
          fail($sformatf("ring read in core reset gave response %0d", resp));
        core_rst_n = 1'b1;
        core_wait(4);
        wait_core_ready();
        wait_ring_idle(2000, cycles);
        reg_write(ADDR_RING_ADDR, 32'(2 << 10 | 77), resp);
        ring_read(2, 77, word, resp);
        if (resp !== OKAY || word !== expected)
          fail($sformatf("ring read after the reset gave response %0d data 0x%016h", resp, word));
      end
    end
    $display("  outcomes: %0d SLVERR, %0d OKAY with the right data (answered before reset), %0d errors",
             slverr_count, okay_count, errors);
  endtask

  // (a) a late echo opens nine windows, the ring test is entered while the
  // first is transformed
  task automatic case_test_open_windows();
    int base = 100;
    int late = base + 63;
    logic [1:0] resp;
    logic [63:0] word;
    longint cycles;
    int windows_at_idle;
    int beats_at_exit;
    int queue_at_idle;
    int bad = 0;

    for (int tag = base; tag <= base + 71; tag++)
      if (tag != late)
        send_echo(tag);
    send_echo(late);
    wait (opens_seen == 9 || core_cycle > 200_000);
    core_wait(200);
    $display("late echo %0d in, %0d windows opened, %0d pending", late, opens_seen,
             dut.u_ring_ctrl.queue_count);

    reg_write(ADDR_CONTROL, 32'h1, resp);
    wait_ring_idle(20_000, cycles);
    windows_at_idle = windows_out;
    queue_at_idle = dut.u_ring_ctrl.queue_count;
    $display("ring idle %0d cycles after entry: windows out %0d, pending %0d, running %0d",
             cycles, windows_at_idle, queue_at_idle, dut.u_ring_ctrl.running);
    if (windows_at_idle != 1)
      fail($sformatf("%0d windows sent by RING_IDLE, expected the running one only", windows_at_idle));
    if (queue_at_idle != 0 || dut.u_ring_ctrl.running)
      fail("windows still pending or running at RING_IDLE");

    for (int row = 0; row < 1024; row += 37)
      for (int bank = 0; bank < 6; bank++) begin
        ring_write(bank, row, pattern(bank, row), resp);
        if (resp !== OKAY)
          bad++;
      end
    for (int row = 0; row < 1024; row += 37)
      for (int bank = 0; bank < 6; bank++) begin
        ring_read(bank, row, word, resp);
        if (resp !== OKAY || word !== pattern(bank, row))
          bad++;
      end
    if (bad != 0)
      fail($sformatf("%0d ring test accesses failed", bad));

    reg_write(ADDR_CONTROL, 32'h0, resp);
    beats_at_exit = beats_out;
    core_wait(20_000);
    $display("after exit: %0d beats and %0d windows out (%0d beats since exit)", beats_out, windows_out,
             beats_out - beats_at_exit);
    if (beats_out != beats_at_exit)
      fail($sformatf("%0d beats sent after the ring test ended", beats_out - beats_at_exit));
    show_counters();
    expect_counter(ADDR_WINDOWS_DONE, "WINDOWS_DONE", 1);
  endtask

  // (b) the ring test is entered 20 beats into an echo with the transform
  // idle, and the source pauses for 3,000 cycles before the rest
  task automatic case_test_paused_echo();
    int base = 500;
    logic [31:0] status;
    logic [1:0] resp;
    logic [63:0] word;
    longint cycles;
    int slot;
    int idle_in_pause = 0;
    int refused_in_pause = 0;
    int polls = 0;
    int bad = 0;
    longint pause_end;

    for (int tag = base; tag < base + 3; tag++)
      send_echo(tag);
    send_header(base + 3, 1'b0);
    send_data(base + 3, 0, 19);
    slot = dut.u_echo_demux.slot;
    reg_write(ADDR_CONTROL, 32'h1, resp);
    $display("ring test entered after 20 beats of echo %0d (slot %0d), transform idle %0d", base + 3, slot,
             dut.u_xform_seq.idle);

    pause_end = core_cycle + 3000;
    while (core_cycle < pause_end) begin
      reg_read(ADDR_STATUS, status, resp);
      polls++;
      if (status[0])
        idle_in_pause++;
      reg_read(ADDR_RING_READ, status, resp);
      if (resp === SLVERR)
        refused_in_pause++;
    end
    $display("  in the pause: RING_IDLE high in %0d of %0d polls, ring reads refused %0d of %0d",
             idle_in_pause, polls, refused_in_pause, polls);
    if (idle_in_pause != 0)
      fail("STATUS.RING_IDLE rose while an echo was half received");

    send_data(base + 3, 20, 63);
    wait_ring_idle(20_000, cycles);
    $display("  ring idle %0d cycles after the echo resumed", cycles);

    for (int w = 0; w < 64; w++) begin
      ring_write(slot_bank(slot, w), slot_row(slot, w), pattern(slot_bank(slot, w), slot_row(slot, w)), resp);
      if (resp !== OKAY)
        bad++;
    end

    send_echo(base + 4);
    core_wait(400);

    for (int w = 0; w < 64; w++) begin
      ring_read(slot_bank(slot, w), slot_row(slot, w), word, resp);
      if (resp !== OKAY || word !== pattern(slot_bank(slot, w), slot_row(slot, w)))
        bad++;
    end
    $display("  %0d of 128 pattern accesses on slot %0d failed", bad, slot);
    if (bad != 0)
      fail("test patterns in the paused echo's slot did not survive");
    expect_counter(ADDR_ECHOES_DISCARDED, "ECHOES_DISCARDED", 1);
    expect_counter(ADDR_ECHOES_ACCEPTED, "ECHOES_ACCEPTED", 4);
    reg_write(ADDR_CONTROL, 32'h0, resp);
  endtask

  // registers read across the clock domains change only on an edge of their
  // own clock, also when the other reset is asserted between edges
  realtime core_edge_time = -1.0;
  realtime cfg_edge_time = -1.0;
  bit watch_edges = 1'b0;
  int core_side_changes = 0;
  int cfg_side_changes = 0;

  always @(posedge core_clk)
    core_edge_time = $realtime;

  always @(posedge cfg_clk)
    cfg_edge_time = $realtime;

  always @(dut.u_csr_core.response_valid or dut.u_csr_core.response_seq or dut.u_csr_core.response_error
           or dut.u_csr_core.core_ring_idle)
    if (watch_edges) begin
      core_side_changes++;
      if ($realtime != core_edge_time)
        fail($sformatf("csr_core register read on cfg_clk changed %0.2f ns after a core_clk edge",
                       $realtime - core_edge_time));
    end

  always @(dut.u_csr.ring_test or dut.u_csr.request_valid or dut.u_csr.request_seq or dut.u_csr.request_write
           or dut.u_csr.request_index or dut.u_csr.ring_address or dut.u_csr.ring_write_data)
    if (watch_edges) begin
      cfg_side_changes++;
      if ($realtime != cfg_edge_time)
        fail($sformatf("csr register read on core_clk changed %0.2f ns after a cfg_clk edge",
                       $realtime - cfg_edge_time));
    end

  task automatic case_clears_on_own_edge();
    logic [31:0] data;
    logic [1:0] resp;
    logic [63:0] expected;
    longint cycles;
    int start_count;
    realtime offsets [3] = '{0.1, 3.7, 8.9};
    realtime reset_time;

    reg_write(ADDR_CONTROL, 32'h1, resp);
    wait_ring_idle(2000, cycles);
    expected = pattern(2, 77);
    ring_write(2, 77, expected, resp);
    if (resp !== OKAY)
      fail($sformatf("ring write in the ring test gave response %0d", resp));
    watch_edges = 1'b1;

    // core reset between core_clk edges with a ring read outstanding
    foreach (offsets[i]) begin
      start_count = axil.ar_count;
      fork
        reg_read(ADDR_RING_READ, data, resp);
        begin
          wait (axil.ar_count != start_count);
          repeat (2)
            @(posedge core_clk);
          #(offsets[i]);
          core_rst_n = 1'b0;
        end
      join
      $display("  core reset %0.1f ns after a core_clk edge: response %0d, data 0x%08h", offsets[i], resp, data);
      if (!(resp === SLVERR || (resp === OKAY && data === expected[31:0])))
        fail($sformatf("ring read at core reset gave response %0d data 0x%08h", resp, data));
      core_wait(6);
      if (dut.u_csr_core.response_valid !== 1'b0 || dut.u_csr_core.core_ring_idle !== 1'b0)
        fail("csr_core response or RING_IDLE not cleared in core reset");
      reg_read(ADDR_STATUS, data, resp);
      if (resp !== OKAY || data[1:0] !== 2'b00)
        fail($sformatf("STATUS in core reset is 0x%08h with response %0d", data, resp));
      #2.2;
      core_rst_n = 1'b1;
      core_wait(4);
      wait_core_ready();
      wait_ring_idle(2000, cycles);
    end

    // cfg reset between edges of both clocks with a ring read outstanding
    reg_write(ADDR_RING_ADDR, 32'(2 << 10 | 77), resp);
    start_count = axil.ar_count;
    fork
      reg_read(ADDR_RING_READ, data, resp);
      begin
        wait (axil.ar_count != start_count);
        @(posedge core_clk);
        #6.1;
        cfg_rst_n = 1'b0;
        reset_time = $realtime;
      end
    join
    wait (dut.u_csr.ring_test === 1'b0);
    $display("  cfg reset 6.1 ns after a core_clk edge: RING_TEST cleared %0.1f ns later", $realtime - reset_time);
    repeat (4)
      @(posedge cfg_clk);
    if (dut.u_csr.request_valid !== 1'b0 || dut.u_csr.ring_address !== 13'd0 || dut.u_csr.ring_write_data !== 64'd0)
      fail("request, RING_ADDR or RING_WDATA not cleared in cfg reset");
    #7.3;
    cfg_rst_n = 1'b1;
    repeat (4)
      @(posedge cfg_clk);
    reg_read(ADDR_CONTROL, data, resp);
    if (resp !== OKAY || data !== 32'h0)
      fail($sformatf("CONTROL after cfg reset is 0x%08h with response %0d", data, resp));
    reg_read(ADDR_RING_ADDR, data, resp);
    if (resp !== OKAY || data !== 32'h0)
      fail($sformatf("RING_ADDR after cfg reset is 0x%08h with response %0d", data, resp));
    core_wait(20);
    reg_read(ADDR_STATUS, data, resp);
    if (resp !== OKAY || data[1:0] !== 2'b10)
      fail($sformatf("STATUS after the ring test ended is 0x%08h with response %0d", data, resp));
    watch_edges = 1'b0;

    $display("  changes seen: %0d on the core side, %0d on the cfg side", core_side_changes, cfg_side_changes);
    if (core_side_changes == 0 || cfg_side_changes == 0)
      fail("no change seen on one side");
  endtask

  // acceptance edges after a reset release, counted from the first edge after it
  int cfg_edges = 0;
  int cfg_release = -1;
  int arready_edge = 0;
  int awready_edge = 0;
  longint core_release = -1;
  int tready_edge = 0;

  always @(posedge cfg_clk)
    cfg_edges++;

  // sampled at the falling edge, which holds the value that the next rising edge sees
  always @(negedge cfg_clk)
    if (cfg_release >= 0) begin
      if (s_axil_arready && arready_edge == 0)
        arready_edge = cfg_edges + 1 - cfg_release;
      if (s_axil_awready && awready_edge == 0)
        awready_edge = cfg_edges + 1 - cfg_release;
    end

  always @(negedge core_clk)
    if (core_release >= 0 && s_axis_echo_tready && tready_edge == 0)
      tready_edge = int'(core_cycle + 1 - core_release);

  // The release lies before the falling edge of cfg_clk, so every edge from 1
  // on is sampled. The master starts in the cycle of the release.
  task automatic cfg_reset_pulse(input int length, input realtime offset);
    @(posedge cfg_clk);
    #1.3;
    cfg_rst_n = 1'b0;
    repeat (length)
      @(posedge cfg_clk);
    #(offset);
    cfg_rst_n = 1'b1;
    cfg_release = cfg_edges;
    arready_edge = 0;
    awready_edge = 0;
    axil.start_now = 1'b1;
  endtask

  // cfg reset alone, with an access driven from the first cfg_clk edge after the release
  task automatic case_cfg_reset_first_access();
    int lengths [3] = '{4, 7, 24};
    realtime offsets [3] = '{1.7, 5.0, 8.9};
    logic [11:0] addresses [2] = '{ADDR_ECHOES_ACCEPTED, ADDR_STATUS};
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0] resp;
    int accepted;
    int value;

    for (int tag = 10; tag < 13; tag++)
      send_echo(tag);
    core_wait(400);
    read_counter(ADDR_ECHOES_ACCEPTED, accepted);
    $display("ECHOES_ACCEPTED %0d before the cfg resets", accepted);
    if (accepted == 0)
      fail("no echo accepted before the cfg resets");

    // reads
    foreach (lengths[i])
      foreach (addresses[j]) begin
        expected = (addresses[j] == ADDR_STATUS) ? 32'h2 : 32'(accepted);
        cfg_reset_pulse(lengths[i], offsets[i]);
        reg_read(addresses[j], data, resp);
        $display("  cfg reset %0d cycles, read 0x%03h: arready first high at edge %0d, response %0d, data 0x%08h",
                 lengths[i], addresses[j], arready_edge, resp, data);
        if (arready_edge != 4)
          fail($sformatf("read of 0x%03h accepted at cfg edge %0d after the release, expected 4",
                         addresses[j], arready_edge));
        if (resp !== OKAY || data !== expected)
          fail($sformatf("first read of 0x%03h after a cfg reset of %0d cycles gave response %0d data 0x%08h, expected OKAY 0x%08h",
                         addresses[j], lengths[i], resp, data, expected));
      end

    // writes
    foreach (lengths[i]) begin
      cfg_reset_pulse(lengths[i], offsets[i]);
      reg_write(ADDR_ECHOES_ACCEPTED, 32'hFFFF, resp);
      $display("  cfg reset %0d cycles, write 0x%03h: awready first high at edge %0d, response %0d",
               lengths[i], ADDR_ECHOES_ACCEPTED, awready_edge, resp);
      if (awready_edge != 4)
        fail($sformatf("write to 0x%03h accepted at cfg edge %0d after the release, expected 4",
                       ADDR_ECHOES_ACCEPTED, awready_edge));
      if (resp !== OKAY)
        fail($sformatf("first write to read-only ECHOES_ACCEPTED after a cfg reset of %0d cycles gave response %0d",
                       lengths[i], resp));
      read_counter(ADDR_ECHOES_ACCEPTED, value);
      if (value != accepted)
        fail($sformatf("ECHOES_ACCEPTED is %0d after the write, expected %0d", value, accepted));

      cfg_reset_pulse(lengths[i], offsets[i]);
      expected = 32'h5CA7_C400 | 32'(lengths[i]);
      reg_write(ADDR_SCRATCH, expected, resp);
      $display("  cfg reset %0d cycles, write 0x%03h: awready first high at edge %0d, response %0d",
               lengths[i], ADDR_SCRATCH, awready_edge, resp);
      if (awready_edge != 4)
        fail($sformatf("write to SCRATCH accepted at cfg edge %0d after the release, expected 4", awready_edge));
      if (resp !== OKAY)
        fail($sformatf("first write to SCRATCH after a cfg reset of %0d cycles gave response %0d", lengths[i], resp));
      reg_read(ADDR_SCRATCH, data, resp);
      if (resp !== OKAY || data !== expected)
        fail($sformatf("SCRATCH reads 0x%08h with response %0d after its first write", data, resp));
    end
    cfg_release = -1;
  endtask

  // The ring test outlives a core reset, so the header that waits through the
  // release is discarded and slot 0 keeps its test patterns.
  task automatic case_ring_test_core_reset();
    int lengths [2] = '{4, 12};
    realtime offsets [2] = '{2.5, 4.2};
    logic [63:0] words [64];
    logic [63:0] word;
    logic [31:0] data;
    logic [1:0] resp;
    longint cycles;
    int tag;
    int bad;

    reg_write(ADDR_CONTROL, 32'h1, resp);
    foreach (lengths[i]) begin
      tag = 700 + i;
      wait_ring_idle(2000, cycles);

      // patterns in slot 0
      bad = 0;
      for (int w = 0; w < 64; w++) begin
        words[w] = pattern(w % 6, w) ^ 64'(lengths[i]);
        ring_write(w % 6, w, words[w], resp);
        if (resp !== OKAY)
          bad++;
      end
      if (bad != 0)
        fail($sformatf("%0d ring writes to slot 0 refused", bad));

      // core reset with the header waiting
      @(posedge core_clk);
      #(offsets[i]);
      core_rst_n = 1'b0;
      tready_edge = 0;
      fork
        send_header(tag, 1'b0);
        begin
          repeat (lengths[i])
            @(posedge core_clk);
          #(offsets[i]);
          core_rst_n = 1'b1;
          core_release = core_cycle;
        end
      join
      $display("  core reset %0d cycles: tready first high at edge %0d, header %0d taken at edge %0d",
               lengths[i], tready_edge, tag, header_cycle - core_release);
      send_data(tag, 0, 63);
      core_release = -1;

      wait_ring_idle(5000, cycles);
      $display("  ring idle %0d cycles after the echo", cycles);
      reg_read(ADDR_CONTROL, data, resp);
      if (resp !== OKAY || data !== 32'h1)
        fail($sformatf("CONTROL is 0x%08h with response %0d after the core reset", data, resp));
      expect_counter(ADDR_ECHOES_DISCARDED, "ECHOES_DISCARDED", 1);
      expect_counter(ADDR_ECHOES_ACCEPTED, "ECHOES_ACCEPTED", 0);

      // patterns back
      bad = 0;
      for (int w = 0; w < 64; w++) begin
        ring_read(w % 6, w, word, resp);
        if (resp !== OKAY || word !== words[w]) begin
          if (bad < 4)
            $display("  bank %0d row %0d: response %0d data 0x%016h, pattern 0x%016h", w % 6, w, resp, word,
                     words[w]);
          bad++;
        end
      end
      $display("  %0d of 64 words of slot 0 differ from their pattern", bad);
      if (bad != 0)
        fail($sformatf("%0d words of slot 0 lost their pattern after a core reset of %0d cycles", bad,
                       lengths[i]));
    end
    reg_write(ADDR_CONTROL, 32'h0, resp);
  endtask

  // handshakes seen by the slave while a write is cut, sampled 0.3 ns before each cfg_clk edge
  bit watch_cut = 1'b0;
  int cut_handshakes = 0;

  always @(posedge core_clk)
    if (watch_cut && !cfg_clk && ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready)))
      cut_handshakes++;

  // The write is driven on the master's own signals, because its write task
  // would keep the valids up until the falling edge after the reset. The
  // reset falls 10.5 ns after the edge that raises AWREADY, about half a
  // cfg_clk cycle before the edge that would complete the handshake, and the
  // master lowers both valids with it.
  task automatic cut_write(input logic [11:0] address, input logic [31:0] data, input int length);
    realtime ready_time;

    @(posedge cfg_clk);
    #(axil.drive_delay);
    axil.awaddr = address;
    axil.wdata = data;
    axil.wstrb = 4'hF;
    axil.bready = 1'b1;
    axil.awvalid = 1'b1;
    axil.wvalid = 1'b1;
    cut_handshakes = 0;
    watch_cut = 1'b1;

    @(posedge s_axil_awready);
    ready_time = $realtime;
    #10.5;
    cfg_rst_n = 1'b0;
    axil.awvalid = 1'b0;
    axil.wvalid = 1'b0;
    axil.bready = 1'b0;

    repeat (length)
      @(posedge cfg_clk);
    #10.5;
    cfg_rst_n = 1'b1;
    watch_cut = 1'b0;
    $display("  write to 0x%03h cut: AWREADY rose at %0.1f ns, cfg reset of %0d cycles, %0d handshakes",
             address, ready_time, length, cut_handshakes);
    if (cut_handshakes != 0)
      fail($sformatf("%0d handshakes on the write to 0x%03h cut by the cfg reset", cut_handshakes, address));
  endtask

  task automatic wait_windows(input int count, input int limit);
    for (int i = 0; i < limit / 1000 && windows_out < count; i++)
      core_wait(1000);
  endtask

  // A CONTROL write that sets RING_TEST is cut by a cfg reset with a window
  // out, and the next echo must open the following window.
  task automatic case_cfg_reset_cut_control_write();
    int base = 400;
    int lengths [2] = '{4, 8};
    int tag;

    for (tag = base; tag < base + 64; tag++)
      send_echo(tag);
    wait_windows(1, 30_000);
    $display("echoes %0d..%0d in, windows out %0d", base, tag - 1, windows_out);
    if (windows_out != 1)
      fail($sformatf("%0d windows out before the cut, expected 1", windows_out));
    expect_counter(ADDR_RESYNCS, "RESYNCS", 1);

    foreach (lengths[i]) begin
      cut_write(ADDR_CONTROL, 32'h1, lengths[i]);

      // send_beat samples tready at the falling edge, so it must start early in a core_clk cycle or the
      // header is taken twice
      core_wait(1);
      send_echo(tag);
      wait_windows(2 + i, 30_000);
      $display("  echo %0d in: windows out %0d (expected %0d)", tag, windows_out, 2 + i);
      if (windows_out != 2 + i)
        fail($sformatf("the window that echo %0d completes did not leave the beam output after a cfg reset of %0d cycles",
                       tag, lengths[i]));
      expect_counter(ADDR_RESYNCS, "RESYNCS", 1);
      tag++;
    end
    show_counters();
  endtask

  // A RING_WRITE of pattern Q over pattern P is cut by a cfg reset in the
  // ring test, and the word must still hold P.
  task automatic case_cfg_reset_cut_ring_write();
    int lengths [2] = '{4, 8};
    int bank = 3;
    int row;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;
    logic [1:0] resp;
    longint cycles;

    foreach (lengths[i]) begin
      row = 300 + i;
      old_word = pattern(bank, row);
      new_word = ~old_word;
      reg_write(ADDR_CONTROL, 32'h1, resp);
      wait_ring_idle(2000, cycles);
      ring_write(bank, row, old_word, resp);
      if (resp !== OKAY)
        fail($sformatf("ring write of bank %0d row %0d gave response %0d", bank, row, resp));
      reg_write(ADDR_RING_WDATA_LO, new_word[31:0], resp);
      reg_write(ADDR_RING_WDATA_HI, new_word[63:32], resp);

      cut_write(ADDR_RING_WRITE, 32'h0, lengths[i]);

      reg_write(ADDR_CONTROL, 32'h1, resp);
      wait_ring_idle(2000, cycles);
      ring_read(bank, row, word, resp);
      $display("  bank %0d row %0d after a cfg reset of %0d cycles: response %0d, data 0x%016h (P 0x%016h, Q 0x%016h)",
               bank, row, lengths[i], resp, word, old_word, new_word);
      if (resp !== OKAY || word !== old_word)
        fail($sformatf("RING_READ of bank %0d row %0d gave response %0d data 0x%016h, expected OKAY 0x%016h",
                       bank, row, resp, word, old_word));
    end
    reg_write(ADDR_CONTROL, 32'h0, resp);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "none";
    axil.drive_delay = 1.0;
    start_up();
    case (case_name)
      "gap_600": case_gap_600();
      "gap_threshold": case_gap_threshold();
      "early_by_eight": case_early_by_eight();
      "core_reset_ring_read": case_core_reset_ring_read();
      "test_open_windows": case_test_open_windows();
      "test_paused_echo": case_test_paused_echo();
      "clears_on_own_edge": case_clears_on_own_edge();
      "cfg_reset_first_access": case_cfg_reset_first_access();
      "ring_test_core_reset": case_ring_test_core_reset();
      "cfg_reset_cut_control_write": case_cfg_reset_cut_control_write();
      "cfg_reset_cut_ring_write": case_cfg_reset_cut_ring_write();
      default: fail($sformatf("unknown case %s", case_name));
    endcase
    finish_case();
  end

  initial begin
    do
      core_wait(10_000);
    while (core_cycle < cycle_limit);
    fail($sformatf("case did not finish in %0d cycles", cycle_limit));
    finish_case();
  end

  task automatic finish_case();
    errors += axil.errors;
    if (errors == 0)
      $display("CASE %s PASS", case_name);
    else
      $display("CASE %s FAIL (%0d errors)", case_name, errors);
    $finish;
  endtask

endmodule
