module csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_n,
  input  logic        scan_en,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        ring_test,

  output logic        request_valid,
  output logic        request_seq,
  output logic        request_write,
  output logic [5:0]  request_index,
  output logic [12:0] ring_address,
  output logic [63:0] ring_write_data,
  input  logic        core_ready,
  input  logic        core_ring_idle,
  input  logic        response_valid,
  input  logic        response_seq,
  input  logic        response_error,
  input  logic [63:0] response_data
);

  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CONTROL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] SCRATCH = 10'h003;
  localparam logic [9:0] RING_ADDR = 10'h010;
  localparam logic [9:0] RING_WDATA_LO = 10'h011;
  localparam logic [9:0] RING_WDATA_HI = 10'h012;
  localparam logic [9:0] RING_RDATA_HI = 10'h013;
  localparam logic [9:0] RING_WRITE = 10'h014;
  localparam logic [9:0] RING_READ = 10'h015;
  localparam logic [9:0] COUNTER_FIRST = 10'h020;
  localparam logic [9:0] COUNTER_LAST = 10'h029;
  localparam logic [9:0] UNALIGNED = 10'h3ff;

  localparam logic [31:0] ID_VALUE = 32'h4C44_0001;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [3:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    WRITE_COMMIT,
    READ_COMMIT,
    CORE_WAIT,
    CORE_CHECK,
    CORE_CONFIRM,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  (* fsm_encoding = "none" *) state_t state;
  state_t      state_next;
  logic [1:0]  ready_stage;
  logic        core_ready_sync;
  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic        handshake;
  logic        commit_write;
  logic        commit_read;
  logic [9:0]  word;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        word_counter;
  logic        write_core;
  logic        read_core;
  logic        write_local;
  logic        read_local;
  logic [31:0] local_value;
  logic        issue;
  logic        response_match;
  logic        finish;
  logic        response_ok;
  logic        finish_ok;
  logic        access_write;
  logic        access_ring_read;
  logic [31:0] scratch;
  logic [31:0] ring_rdata_hi;
  logic [31:0] ring_wdata_lo;
  logic [31:0] ring_wdata_hi;
  logic        load_rdata;
  logic [31:0] rdata_next;

  logic        scratch_clk;
  logic        address_clk;
  logic        wdata_lo_clk;
  logic        wdata_hi_clk;
  logic        rdata_hi_clk;
  logic        rdata_clk;

  // core ready synchronizer
  // no reset, because the flag belongs to the core domain, and a cfg reset
  // alone must not refuse the first access after it
  always_ff @(posedge clk) begin
    ready_stage <= {ready_stage[0], core_ready};
  end

  assign core_ready_sync = ready_stage[1];

  // address decode
  // an address off a word boundary matches no register
  assign write_word = (s_axil_awaddr[1:0] == 2'b00) ? s_axil_awaddr[11:2] : UNALIGNED;
  assign read_word = (s_axil_araddr[1:0] == 2'b00) ? s_axil_araddr[11:2] : UNALIGNED;

  // handshake and access capture
  // An access takes effect in the commit state, one cycle after its
  // handshake, from these copies. A cfg reset can clear the ready outputs
  // between two edges, and only the handshake flag sees that, so every
  // register and request behind the port changes on a clock edge alone.
  always_ff @(posedge clk) begin
    handshake <= (s_axil_awvalid & s_axil_awready & s_axil_wvalid & s_axil_wready)
               | (s_axil_arvalid & s_axil_arready);
    if (state == WRITE_ACCEPT) begin
      word <= write_word;
      wdata <= s_axil_wdata;
      wstrb <= s_axil_wstrb;
    end else if (state == READ_ACCEPT) begin
      word <= read_word;
    end
  end

  assign commit_write = (state == WRITE_COMMIT) & handshake;
  assign commit_read = (state == READ_COMMIT) & handshake;

  assign word_counter = (word >= COUNTER_FIRST) & (word <= COUNTER_LAST);
  assign write_core = word_counter | (word == RING_WRITE) | (word == RING_READ);
  assign read_core = write_core;
  assign write_local = (word == ID) | (word == CONTROL) | (word == STATUS)
                     | (word == SCRATCH) | (word == RING_ADDR) | (word == RING_WDATA_LO)
                     | (word == RING_WDATA_HI) | (word == RING_RDATA_HI);

  always_comb begin
    read_local = 1'b1;
    local_value = 32'd0;
    case (word)
      ID: local_value = ID_VALUE;
      CONTROL: local_value = {31'd0, ring_test};
      STATUS: local_value = {30'd0, core_ready_sync, core_ring_idle};
      SCRATCH: local_value = scratch;
      RING_ADDR: local_value = {19'd0, ring_address};
      RING_WDATA_LO: local_value = ring_wdata_lo;
      RING_WDATA_HI: local_value = ring_wdata_hi;
      RING_RDATA_HI: local_value = ring_rdata_hi;
      default: read_local = 1'b0;
    endcase
  end

  // crossing to csr_core
  assign issue = (commit_write & (word == RING_WRITE) & core_ready_sync)
               | (commit_read & read_core & (word != RING_WRITE) & core_ready_sync);
  assign response_match = response_valid & (response_seq == request_seq);

  // A response is taken when it arrives and completes two cycles later. A
  // core reset that fell before csr_core registered the response has reached
  // core_ready_sync by then, so a response that the reset may have split
  // completes with SLVERR. response_data holds still until the request falls.
  assign finish = (state == CORE_CONFIRM)
                | (((state == CORE_WAIT) | (state == CORE_CHECK)) & ~core_ready_sync);
  assign finish_ok = (state == CORE_CONFIRM) & response_ok & core_ready_sync;

  // csr_core reads the request on core_clk, so it clears from clear_n, which
  // asserts on a cfg_clk edge, and never from rst_n
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      request_valid <= 1'b0;
      request_seq <= 1'b0;
      request_write <= 1'b0;
      request_index <= 6'd0;
    end else if (issue) begin
      request_valid <= 1'b1;
      request_seq <= ~response_seq;
      request_write <= commit_write;
      request_index <= word[5:0];
    end else if (finish) begin
      request_valid <= 1'b0;
    end
  end

  // a new request while one is outstanding would move the sequence bit under csr_core
  single_request: assert property (@(posedge clk) disable iff (!clear_n) !(issue && request_valid));

  // ring test flag, read by ring_ctrl on core_clk
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      ring_test <= 1'b0;
    end else if (commit_write & (word == CONTROL) & wstrb[0]) begin
      ring_test <= wdata[0];
    end
  end

  // transaction state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (rst_n & s_axil_awvalid & s_axil_wvalid) begin
          state_next = WRITE_ACCEPT;
        end else if (rst_n & s_axil_arvalid & ~s_axil_awvalid & ~s_axil_wvalid) begin
          state_next = READ_ACCEPT;
        end
      end

      WRITE_ACCEPT: state_next = WRITE_COMMIT;
      READ_ACCEPT: state_next = READ_COMMIT;

      // no handshake means that a cfg reset cut the access
      WRITE_COMMIT: begin
        if (!handshake) begin
          state_next = IDLE;
        end else if (issue) begin
          state_next = CORE_WAIT;
        end else begin
          state_next = WRITE_RESPONSE;
        end
      end

      READ_COMMIT: begin
        if (!handshake) begin
          state_next = IDLE;
        end else if (issue) begin
          state_next = CORE_WAIT;
        end else begin
          state_next = READ_RESPONSE;
        end
      end

      CORE_WAIT, CORE_CHECK, CORE_CONFIRM: begin
        if (finish & access_write) begin
          state_next = WRITE_RESPONSE;
        end else if (finish) begin
          state_next = READ_RESPONSE;
        end else if (state == CORE_CHECK) begin
          state_next = CORE_CONFIRM;
        end else if (response_match) begin
          state_next = CORE_CHECK;
        end
      end

      WRITE_RESPONSE: begin
        if (s_axil_bready) begin
          state_next = IDLE;
        end
      end

      READ_RESPONSE: begin
        if (s_axil_rready) begin
          state_next = IDLE;
        end
      end

      default: state_next = IDLE;
    endcase
  end

  // The state feeds issue and finish into the request registers, so it
  // clears from clear_n like them. The handshake outputs are flops on rst_n,
  // so that the port shows nothing from the moment the reset falls. The two
  // synchronizers can release one edge apart, so the state leaves IDLE only
  // with rst_n high, and the outputs load only with clear_n high.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      state <= IDLE;
      access_write <= 1'b0;
      access_ring_read <= 1'b0;
      response_ok <= 1'b0;
    end else begin
      state <= state_next;
      if ((state == CORE_WAIT) & response_match) begin
        response_ok <= ~response_error;
      end
      if (state == WRITE_COMMIT) begin
        access_write <= 1'b1;
        access_ring_read <= 1'b0;
      end else if (state == READ_COMMIT) begin
        access_write <= 1'b0;
        access_ring_read <= word == RING_READ;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_awready <= clear_n & (state_next == WRITE_ACCEPT);
      s_axil_wready <= clear_n & (state_next == WRITE_ACCEPT);
      s_axil_arready <= clear_n & (state_next == READ_ACCEPT);
      s_axil_bvalid <= clear_n & (state_next == WRITE_RESPONSE);
      s_axil_rvalid <= clear_n & (state_next == READ_RESPONSE);
    end
  end

  // response codes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_bresp <= OKAY;
      s_axil_rresp <= OKAY;
    end else if (commit_write & ~issue) begin
      s_axil_bresp <= (write_local | (write_core & core_ready_sync)) ? OKAY : SLVERR;
    end else if (commit_read & ~issue) begin
      s_axil_rresp <= (read_local | (read_core & core_ready_sync)) ? OKAY : SLVERR;
    end else if (finish) begin
      if (finish_ok) begin
        s_axil_bresp <= OKAY;
        s_axil_rresp <= OKAY;
      end else begin
        s_axil_bresp <= SLVERR;
        s_axil_rresp <= SLVERR;
      end
    end
  end

  // register file
  clock_gate u_scratch_gate (
    .clk        (clk),
    .enable     (commit_write & (word == SCRATCH)),
    .test_enable(scan_en),
    .gated_clk  (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (wstrb[b]) begin
          scratch[8*b +: 8] <= wdata[8*b +: 8];
        end
      end
    end
  end

  clock_gate u_address_gate (
    .clk        (clk),
    .enable     ((commit_write & (word == RING_ADDR)) | ~clear_n),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  // the gate stays open while clear_n is low, so that the clear takes effect
  always_ff @(posedge address_clk) begin
    if (!clear_n) begin
      ring_address <= 13'd0;
    end else begin
      if (wstrb[0]) begin
        ring_address[7:0] <= wdata[7:0];
      end
      if (wstrb[1]) begin
        ring_address[12:8] <= wdata[12:8];
      end
    end
  end

  clock_gate u_wdata_lo_gate (
    .clk        (clk),
    .enable     ((commit_write & (word == RING_WDATA_LO)) | ~clear_n),
    .test_enable(scan_en),
    .gated_clk  (wdata_lo_clk)
  );

  always_ff @(posedge wdata_lo_clk) begin
    if (!clear_n) begin
      ring_wdata_lo <= 32'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (wstrb[b]) begin
          ring_wdata_lo[8*b +: 8] <= wdata[8*b +: 8];
        end
      end
    end
  end

  clock_gate u_wdata_hi_gate (
    .clk        (clk),
    .enable     ((commit_write & (word == RING_WDATA_HI)) | ~clear_n),
    .test_enable(scan_en),
    .gated_clk  (wdata_hi_clk)
  );

  always_ff @(posedge wdata_hi_clk) begin
    if (!clear_n) begin
      ring_wdata_hi <= 32'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (wstrb[b]) begin
          ring_wdata_hi[8*b +: 8] <= wdata[8*b +: 8];
        end
      end
    end
  end

  assign ring_write_data = {ring_wdata_hi, ring_wdata_lo};

  clock_gate u_rdata_hi_gate (
    .clk        (clk),
    .enable     (finish_ok & access_ring_read),
    .test_enable(scan_en),
    .gated_clk  (rdata_hi_clk)
  );

  always_ff @(posedge rdata_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_rdata_hi <= 32'd0;
    end else begin
      ring_rdata_hi <= response_data[63:32];
    end
  end

  // read data
  assign load_rdata = commit_read | finish;

  always_comb begin
    rdata_next = 32'd0;
    if (commit_read) begin
      rdata_next = local_value;
    end else if (finish_ok) begin
      rdata_next = response_data[31:0];
    end
  end

  clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (load_rdata),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_rdata <= 32'd0;
    end else begin
      s_axil_rdata <= rdata_next;
    end
  end

endmodule
