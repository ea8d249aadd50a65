`timescale 1ns / 1ps

module ring_access_tb;

  localparam int PLACES = 96;
  localparam int BANKS = 6;
  localparam int MAX_GAP = 7;
  localparam longint WATCHDOG_CYCLES = 400_000;
  localparam int ERROR_LIMIT = 10;

  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_RING_ADDR = 12'h040;
  localparam logic [11:0] ADDR_RING_WDATA_LO = 12'h044;
  localparam logic [11:0] ADDR_RING_WDATA_HI = 12'h048;
  localparam logic [11:0] ADDR_RING_RDATA_HI = 12'h04C;
  localparam logic [11:0] ADDR_RING_WRITE = 12'h050;
  localparam logic [11:0] ADDR_RING_READ = 12'h054;

  localparam logic [1:0] OKAY = 2'b00;

  string test_name;
  real period_ns = 10.0;
  real half_period;
  real cfg_skew;
  real drive_delay;
  int errors = 0;
  bit finished = 1'b0;
  longint core_cycle = 0;
  int ring_writes = 0;
  int ring_reads = 0;
  int gaps_used [MAX_GAP + 1];

  logic [12:0] place [PLACES];
  logic [63:0] pattern [PLACES];

  // ports
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic [3:0] scan_out;
  logic s_axis_echo_tready;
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
    .s_axis_echo_tdata  (64'd0),
    .s_axis_echo_tvalid (1'b0),
    .s_axis_echo_tready (s_axis_echo_tready),
    .s_axis_echo_tuser  (1'b0),
    .s_axis_echo_tlast  (1'b0),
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

  task automatic finish_run();
    string counts;
    if (finished)
      return;
    finished = 1'b1;
    errors += axil.errors;
    counts = "";
    foreach (gaps_used[i])
      counts = {counts, $sformatf(" %0d", gaps_used[i])};
    $display("%0d ring writes, %0d ring reads, idle gaps of 0 to %0d cfg_clk cycles used%s times", ring_writes,
             ring_reads, MAX_GAP, counts);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0.1f ns (core cycle %0d): %s", $realtime, core_cycle, text);
    if (errors == ERROR_LIMIT) begin
      $display("stopped at %0d errors", ERROR_LIMIT);
      finish_run();
    end
  endtask

  // clocks, cfg_clk at half the core rate and cfg_skew after the core edge
  task automatic run_clocks();
    real skew;
    #(half_period);
    forever begin
      skew = cfg_skew;
      core_clk = 1'b1;
      if (skew > 0.0)
        #(skew);
      cfg_clk = !cfg_clk;
      #(half_period - skew);
      core_clk = 1'b0;
      #(half_period);
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle == WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not end");
      finish_run();
    end
  end

  task automatic core_wait(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
    #(drive_delay);
  endtask

  task automatic idle(input int cycles);
    gaps_used[cycles]++;
    repeat (cycles)
      @(posedge cfg_clk);
    #(drive_delay);
  endtask

  // register access
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [1:0] resp;
    axil.write(address, data, 4'hF, 0, 0, resp);
    if (resp !== OKAY)
      fail($sformatf("%s: write of 0x%08h to 0x%03h gave response %0d", what, data, address, resp));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input string what);
    logic [1:0] resp;
    axil.read(address, data, resp);
    if (resp !== OKAY)
      fail($sformatf("%s: read of 0x%03h gave response %0d", what, address, resp));
  endtask

  // ring access
  function automatic string place_name(input int index);
    return $sformatf("word %0d (bank %0d row %0d)", index, place[index][12:10], place[index][9:0]);
  endfunction

  task automatic ring_select(input int index);
    write_register(ADDR_RING_ADDR, 32'(place[index]), "RING_ADDR");
  endtask

  task automatic ring_write(input int index, input int gap);
    write_register(ADDR_RING_WDATA_LO, pattern[index][31:0], "RING_WDATA_LO");
    write_register(ADDR_RING_WDATA_HI, pattern[index][63:32], "RING_WDATA_HI");
    idle(gap);
    write_register(ADDR_RING_WRITE, 32'h0, $sformatf("RING_WRITE of %s", place_name(index)));
    ring_writes++;
  endtask

  task automatic ring_read(input int index, input int gap, input bit check_high);
    logic [31:0] data;
    idle(gap);
    read_register(ADDR_RING_READ, data, $sformatf("RING_READ of %s", place_name(index)));
    ring_reads++;
    if (data !== pattern[index][31:0])
      fail($sformatf("RING_READ of %s gave 0x%08h, expected 0x%08h", place_name(index), data,
                     pattern[index][31:0]));
    if (check_high) begin
      read_register(ADDR_RING_RDATA_HI, data, "RING_RDATA_HI");
      if (data !== pattern[index][63:32])
        fail($sformatf("RING_RDATA_HI after %s is 0x%08h, expected 0x%08h", place_name(index), data,
                       pattern[index][63:32]));
    end
  endtask

  task automatic enter_ring_test();
    logic [31:0] status;
    write_register(ADDR_CONTROL, 32'h1, "CONTROL.RING_TEST");
    for (int i = 0; i < 64; i++) begin
      read_register(ADDR_STATUS, status, "STATUS");
      if (status[0]) begin
        $display("STATUS.RING_IDLE set after %0d reads, core cycle %0d", i + 1, core_cycle);
        return;
      end
    end
    fail("STATUS.RING_IDLE did not rise in 64 reads");
  endtask

  // idle gaps by step and position, every pair of neighbours in 64 steps
  function automatic int gap_of(input int step, input int position);
    return (step + (step / (MAX_GAP + 1)) * position) % (MAX_GAP + 1);
  endfunction

  function automatic logic [63:0] word_pattern(input int index, input int pass);
    logic [63:0] value;
    value = 64'(index + 1) * 64'hD6E8_FEB8_6659_FD93 ^ {16'(index), 48'h5A5A_0F0F_A5A5};
    return pass[0] ? ~value : value;
  endfunction

  task automatic run_pass(input int pass);
    int earlier;

    $display("pass %0d, cfg_clk edge %0.1f ns after core_clk", pass, cfg_skew);
    for (int i = 0; i < PLACES; i++) begin
      pattern[i] = word_pattern(i, pass);
      ring_select(i);
      ring_write(i, gap_of(i, 0));
      ring_read(i, gap_of(i, 1), 1'b1);
      ring_read(i, gap_of(i, 2), 1'b0);
      ring_read(i, gap_of(i, 3), 1'b1);
      if (i > 0) begin
        earlier = (i * 7 + 3) % i;
        ring_select(earlier);
        ring_read(earlier, gap_of(i, 4), 1'b1);
      end
    end

    // every word again, in reverse order
    for (int i = 0; i < PLACES; i++) begin
      ring_select(PLACES - 1 - i);
      ring_read(PLACES - 1 - i, gap_of(i, 5), 1'b1);
    end
  endtask

  // distinct places over all banks, the first and last rows among them
  task automatic make_places();
    for (int i = 0; i < PLACES; i++)
      place[i] = {3'(i % BANKS), 10'((i / 2) * 389) ^ {10{i[0]}}};
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "ring_access";
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    cfg_skew = period_ns * 0.03;
    drive_delay = period_ns * 0.2;
    axil.drive_delay = drive_delay;
    make_places();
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
      core_wait(8);
    end
    axil.checks_on = 1'b1;

    if (test_name == "ring_access") begin
      enter_ring_test();
      run_pass(0);

      // The second pass puts the cfg_clk edge in the same time step as the
      // core_clk edge, so that csr samples the core registers as they were
      // before that edge, which is what the hold timing of the crossing gives
      // in silicon. With a later edge, zero-delay simulation lets csr see
      // what core_clk launched on the same edge.
      cfg_skew = 0.0;
      run_pass(1);
    end
    else begin
      fail($sformatf("unknown test %s", test_name));
    end
    finish_run();
  end

endmodule
