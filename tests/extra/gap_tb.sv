`timescale 1ns / 1ps

module gap_tb;

  localparam longint GAP_CYCLES = 2_844_416;
  localparam longint BIT22_CYCLES = 4_194_304;
  localparam int FIRST_TAG = 100;
  localparam int FILL_CYCLES_LIMIT = 400;

  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ECHOES_ACCEPTED = 12'h080;
  localparam logic [11:0] ADDR_ECHOES_DROPPED = 12'h084;
  localparam logic [11:0] ADDR_RESYNCS = 12'h08C;
  localparam logic [11:0] ADDR_WINDOWS_OPENED = 12'h090;
  localparam logic [11:0] ADDR_WINDOWS_DONE = 12'h094;
  localparam logic [11:0] ADDR_WINDOW_CYCLES = 12'h0A0;
  localparam logic [11:0] ADDR_WINDOW_CYCLES_MAX = 12'h0A4;

  localparam logic [1:0] OKAY = 2'b00;

  string test_name;
  real period_ns = 10.0;
  real half_period;
  real cfg_skew;
  real drive_delay;
  int errors = 0;
  longint watchdog_cycles = GAP_CYCLES + 200_000;
  longint core_cycle = 0;
  longint reset_cycle = 0;
  longint header_cycle = 0;
  int windows_out = 0;
  longint window_first_cycle = 0;
  longint last_span = 0;
  longint max_span = 0;

  // ports
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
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

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0.1f ns (core cycle %0d): %s", $realtime, core_cycle, text);
  endfunction

  task automatic finish_run();
    errors += axil.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // clocks, cfg_clk at half the core rate and just after the core edge
  task automatic run_clocks();
    #(half_period);
    forever begin
      core_clk = 1'b1;
      #(cfg_skew);
      cfg_clk = !cfg_clk;
      #(half_period - cfg_skew);
      core_clk = 1'b0;
      #(half_period);
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    if (m_axis_beam_tvalid && m_axis_beam_tuser[7])
      window_first_cycle = core_cycle;
    if (m_axis_beam_tvalid && m_axis_beam_tlast) begin
      windows_out++;
      last_span = core_cycle - window_first_cycle;
      if (last_span > max_span)
        max_span = last_span;
    end
    if (core_cycle == watchdog_cycles) begin
      fail("watchdog: the run did not end");
      finish_run();
    end
  end

  task automatic core_wait(input longint cycles);
    repeat (cycles)
      @(posedge core_clk);
    #(drive_delay);
  endtask

  // echo source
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
      #(drive_delay);
      if (taken)
        break;
    end
    if (user)
      header_cycle = core_cycle;
    s_axis_echo_tvalid = 1'b0;
    s_axis_echo_tuser = 1'b0;
    s_axis_echo_tlast = 1'b0;
  endtask

  task automatic send_echo(input int tag);
    logic [63:0] header;
    header = '0;
    header[9:0] = 10'(tag);
    header[45:22] = 24'(tag * 7919);
    header[61:46] = 16'(tag * 331);
    send_beat(header, 1'b1, 1'b0);
    for (int j = 0; j < 64; j++)
      send_beat({16'(tag * 3 + j), 16'(j * 5), 16'(tag), 16'(j)}, 1'b0, j == 63);
  endtask

  // The header beat is taken on core edge target, and its decision follows
  // it by a fixed latency, so two headers are decided exactly that far apart.
  task automatic send_echo_at(input int tag, input longint target);
    if (core_cycle >= target)
      fail($sformatf("header %0d is due at core cycle %0d, already passed", tag, target));
    else
      core_wait(target - 1 - core_cycle);
    send_echo(tag);
    if (header_cycle != target)
      fail($sformatf("header %0d taken at core cycle %0d, due at %0d", tag, header_cycle, target));
  endtask

  // registers
  task automatic expect_counter(input logic [11:0] address, input string name, input int expected);
    logic [31:0] data;
    logic [1:0] resp;
    axil.read(address, data, resp);
    $display("  %-16s %0d (expected %0d)", name, data, expected);
    if (resp !== OKAY)
      fail($sformatf("%s read gave response %0d", name, resp));
    else if (data != 32'(expected))
      fail($sformatf("%s is %0d, expected %0d", name, data, expected));
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    logic [1:0] resp;
    for (int i = 0; i < 16; i++) begin
      axil.read(ADDR_STATUS, status, resp);
      if (resp === OKAY && status[1])
        return;
    end
    fail("STATUS.CORE_READY did not rise in 16 reads");
  endtask

  // window time of the last window and the longest, from the first read,
  // which comes about 150 cycles before the first beat
  task automatic expect_window_cycles();
    logic [31:0] data;
    logic [1:0] resp;
    axil.read(ADDR_WINDOW_CYCLES, data, resp);
    $display("  %-16s %0d (beats took %0d)", "WINDOW_CYCLES", data, last_span);
    if (resp !== OKAY || data <= last_span || data > last_span + FILL_CYCLES_LIMIT)
      fail($sformatf("WINDOW_CYCLES %0d (response %0d) against %0d cycles of beats", data, resp, last_span));
    axil.read(ADDR_WINDOW_CYCLES_MAX, data, resp);
    $display("  %-16s %0d (beats took %0d at most)", "WINDOW_CYCLES_MAX", data, max_span);
    if (resp !== OKAY || data <= max_span || data > max_span + FILL_CYCLES_LIMIT)
      fail($sformatf("WINDOW_CYCLES_MAX %0d (response %0d) against %0d cycles of beats", data, resp, max_span));
  endtask

  task automatic wait_windows_out(input int count);
    for (int i = 0; i < 20 && windows_out < count; i++)
      core_wait(1000);
    if (windows_out < count)
      fail($sformatf("%0d windows out, expected %0d", windows_out, count));
    else
      expect_window_cycles();
  endtask

  task automatic fill_ring();
    for (int tag = FIRST_TAG; tag < FIRST_TAG + 64; tag++)
      send_echo(tag);
    core_wait(400);
    $display("ring filled with tags %0d..%0d, header %0d taken at core cycle %0d", FIRST_TAG, FIRST_TAG + 63,
             FIRST_TAG + 63, header_cycle);
    expect_counter(ADDR_RESYNCS, "RESYNCS", 1);
    expect_counter(ADDR_WINDOWS_OPENED, "WINDOWS_OPENED", 1);
    wait_windows_out(1);
  endtask

  // Echo 164 comes one cycle short of the header gap, so the tag table
  // accepts it and the ring keeps its echoes. Echo 165 follows at once.
  task automatic short_gap();
    int tag = FIRST_TAG + 64;
    send_echo_at(tag, header_cycle + GAP_CYCLES - 1);
    core_wait(400);
    $display("after echo %0d, %0d cycles after the last header:", tag, GAP_CYCLES - 1);
    expect_counter(ADDR_RESYNCS, "RESYNCS", 1);
    expect_counter(ADDR_ECHOES_ACCEPTED, "ECHOES_ACCEPTED", 65);
    expect_counter(ADDR_WINDOWS_OPENED, "WINDOWS_OPENED", 2);

    send_echo(tag + 1);
    core_wait(400);
    $display("after echo %0d:", tag + 1);
    expect_counter(ADDR_RESYNCS, "RESYNCS", 1);
    expect_counter(ADDR_ECHOES_DROPPED, "ECHOES_DROPPED", 0);
    expect_counter(ADDR_WINDOWS_OPENED, "WINDOWS_OPENED", 3);
    wait_windows_out(3);
  endtask

  // Echo 164 comes exactly at the header gap. The tag table would accept it,
  // but it resynchronizes, and the next window needs 64 echoes from 164 on.
  task automatic long_gap();
    int tag = FIRST_TAG + 64;
    send_echo_at(tag, header_cycle + GAP_CYCLES);
    core_wait(400);
    $display("after echo %0d, %0d cycles after the last header:", tag, GAP_CYCLES);
    expect_counter(ADDR_RESYNCS, "RESYNCS", 2);
    expect_counter(ADDR_ECHOES_ACCEPTED, "ECHOES_ACCEPTED", 65);
    expect_counter(ADDR_WINDOWS_OPENED, "WINDOWS_OPENED", 1);

    for (int next = tag + 1; next < tag + 63; next++)
      send_echo(next);
    core_wait(400);
    $display("after echoes %0d..%0d:", tag + 1, tag + 62);
    expect_counter(ADDR_WINDOWS_OPENED, "WINDOWS_OPENED", 1);

    send_echo(tag + 63);
    core_wait(400);
    $display("after echo %0d:", tag + 63);
    expect_counter(ADDR_RESYNCS, "RESYNCS", 2);
    expect_counter(ADDR_ECHOES_ACCEPTED, "ECHOES_ACCEPTED", 128);
    expect_counter(ADDR_ECHOES_DROPPED, "ECHOES_DROPPED", 0);
    expect_counter(ADDR_WINDOWS_OPENED, "WINDOWS_OPENED", 2);
    wait_windows_out(2);
    expect_counter(ADDR_WINDOWS_DONE, "WINDOWS_DONE", 2);
    window_across_bit22();
  endtask

  // Window times are differences of two readings of the core's cycle
  // counter, so a fault in an upper bit only shows in a window that spans the
  // bit's first rise. Echo 228 opens a window about 4,000 cycles before
  // bit 22 rises, 1.3 million cycles after header 227 and so inside the
  // header gap.
  task automatic window_across_bit22();
    int tag = FIRST_TAG + 128;
    longint first;
    send_echo_at(tag, reset_cycle + BIT22_CYCLES - 4096);
    core_wait(400);
    $display("after echo %0d, %0d cycles after the core reset:", tag, header_cycle - reset_cycle);
    expect_counter(ADDR_RESYNCS, "RESYNCS", 2);
    expect_counter(ADDR_WINDOWS_OPENED, "WINDOWS_OPENED", 3);
    wait_windows_out(3);
    first = window_first_cycle - reset_cycle;
    if (first + 16 > BIT22_CYCLES || first + last_span < BIT22_CYCLES + 16)
      fail($sformatf("the third window's beats came %0d to %0d cycles after the reset, not across %0d", first,
                     first + last_span, BIT22_CYCLES));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "short_gap";
    if (test_name == "long_gap")
      watchdog_cycles = BIT22_CYCLES + 200_000;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    cfg_skew = period_ns * 0.03;
    drive_delay = period_ns * 0.2;
    axil.drive_delay = drive_delay;
    fork
      run_clocks();
    join_none

    // Both resets are pulsed twice, because a synchronizer that starts low
    // in a two-state run gives its registers no reset edge on the first pulse.
    #(half_period + drive_delay);
    repeat (2) begin
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      core_wait(8);
      cfg_rst_n = 1'b1;
      core_rst_n = 1'b1;
      reset_cycle = core_cycle;
      core_wait(8);
    end
    wait_core_ready();

    fill_ring();
    case (test_name)
      "short_gap": short_gap();
      "long_gap": long_gap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
