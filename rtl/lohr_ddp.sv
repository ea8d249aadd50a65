module lohr_ddp #(
  parameter int LANES = 1
) (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic [63:0] s_axis_echo_tdata,
  input  logic        s_axis_echo_tvalid,
  output logic        s_axis_echo_tready,
  input  logic        s_axis_echo_tuser,
  input  logic        s_axis_echo_tlast,

  output logic [79:0] m_axis_beam_tdata,
  output logic        m_axis_beam_tvalid,
  input  logic        m_axis_beam_tready,
  output logic        m_axis_beam_tlast,
  output logic [7:0]  m_axis_beam_tuser,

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
  input  logic        s_axil_rready
);

  // the second lane's read port, sequencer offset and output interleave do not exist
  if (LANES != 1) begin : gen_lanes_check
    $error("lohr_ddp: LANES = %0d is not implemented, only LANES = 1", LANES);
  end

  // beams that can still reach beam_out after advance falls: one cycle to the
  // read register in xform_seq, 5 through the router and sample select, 3 in
  // the window and 10 in the fft, plus 2 for the registered enable (21); the
  // overflow assertion in beam_out fails below that
  localparam int IN_FLIGHT = 24;

  logic        core_rst_sync_n;
  logic        cfg_rst_sync_n;
  logic        core_clear_n;
  logic        cfg_clear_n;

  logic        header_valid;
  logic [9:0]  header_tag;
  logic        decision_valid;
  logic        decision_keep;
  logic [6:0]  decision_slot;
  logic        discard_echoes;
  logic        echo_discarded;
  logic        echo_truncated;
  logic [6:0]  truncated_slot;
  logic        demux_busy;
  logic        sample_valid;
  logic [31:0] sample_data;
  logic [6:0]  sample_index;
  logic [6:0]  sample_slot;
  logic [23:0] sample_delay;
  logic [15:0] sample_phase;

  logic        word_valid;
  logic [63:0] word_data;
  logic [6:0]  word_slot;
  logic [5:0]  word_index;
  logic        align_busy;

  logic        write_done;
  logic [6:0]  write_done_slot;
  logic        write_idle;
  logic        test_write_valid;
  logic [2:0]  test_bank;
  logic [9:0]  test_row;
  logic [63:0] test_write_data;
  logic        test_write_done;
  logic        read0_valid;
  logic [6:0]  read0_slot;
  logic [5:0]  read0_word;
  logic [63:0] read0_data;
  logic        read0_data_valid;
  logic        read1_valid;
  logic [2:0]  read1_bank;
  logic [9:0]  read1_row;
  logic [63:0] read1_data;
  logic        read1_data_valid;

  logic        window_pending;
  logic [6:0]  window_first_slot;
  logic        window_start;
  logic        window_last_read;
  logic        ring_test;
  logic        ring_idle;
  logic        event_accepted;
  logic        event_dropped;
  logic        event_locked;
  logic        event_resync;
  logic        event_window_opened;

  logic        advance;
  logic        window_beams_done;
  logic        window_done;
  logic        window_first_read;
  logic        xform_idle;
  logic        point_valid;
  logic        point_real;
  logic [31:0] point_data;
  logic        windowed_valid;
  logic        windowed_real;
  logic [15:0] windowed_i;
  logic [15:0] windowed_q;
  logic        beam_valid;
  logic        beam_real;
  logic [19:0] beam_i;
  logic [19:0] beam_q;

  logic        request_valid;
  logic        request_seq;
  logic        request_write;
  logic [5:0]  request_index;
  logic [12:0] ring_address;
  logic [63:0] ring_write_data;
  logic        core_ready;
  logic        core_ring_idle;
  logic        response_valid;
  logic        response_seq;
  logic        response_error;
  logic [63:0] response_data;

  // resets
  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n_in   (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_rst_sync_n),
    .clear_n_out(core_clear_n)
  );

  reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n_in   (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (cfg_rst_sync_n),
    .clear_n_out(cfg_clear_n)
  );

  // echo input and alignment
  echo_demux u_echo_demux (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .s_axis_echo_tdata (s_axis_echo_tdata),
    .s_axis_echo_tvalid(s_axis_echo_tvalid),
    .s_axis_echo_tready(s_axis_echo_tready),
    .s_axis_echo_tuser (s_axis_echo_tuser),
    .s_axis_echo_tlast (s_axis_echo_tlast),
    .header_valid      (header_valid),
    .header_tag        (header_tag),
    .decision_valid    (decision_valid),
    .decision_keep     (decision_keep),
    .decision_slot     (decision_slot),
    .discard_echoes    (discard_echoes),
    .echo_discarded    (echo_discarded),
    .echo_truncated    (echo_truncated),
    .truncated_slot    (truncated_slot),
    .busy              (demux_busy),
    .sample_valid      (sample_valid),
    .sample_data       (sample_data),
    .sample_index      (sample_index),
    .sample_slot       (sample_slot),
    .sample_delay      (sample_delay),
    .sample_phase      (sample_phase)
  );

  phase_align u_phase_align (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .sample_valid(sample_valid),
    .sample_data (sample_data),
    .sample_index(sample_index),
    .sample_slot (sample_slot),
    .sample_delay(sample_delay),
    .sample_phase(sample_phase),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_slot   (word_slot),
    .word_index  (word_index),
    .busy        (align_busy)
  );

  // ring
  ring_ctrl u_ring_ctrl (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .header_valid       (header_valid),
    .header_tag         (header_tag),
    .decision_valid     (decision_valid),
    .decision_keep      (decision_keep),
    .decision_slot      (decision_slot),
    .echo_truncated     (echo_truncated),
    .truncated_slot     (truncated_slot),
    .write_done         (write_done),
    .write_done_slot    (write_done_slot),
    .window_pending     (window_pending),
    .window_first_slot  (window_first_slot),
    .window_start       (window_start),
    .window_last_read   (window_last_read),
    .ring_test          (ring_test),
    .demux_busy         (demux_busy),
    .align_busy         (align_busy),
    .write_idle         (write_idle),
    .xform_idle         (xform_idle),
    .ring_idle          (ring_idle),
    .discard_echoes     (discard_echoes),
    .event_accepted     (event_accepted),
    .event_dropped      (event_dropped),
    .event_locked       (event_locked),
    .event_resync       (event_resync),
    .event_window_opened(event_window_opened)
  );

  ring_router u_ring_router (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .clear_n         (core_clear_n),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_slot       (word_slot),
    .word_index      (word_index),
    .write_done      (write_done),
    .write_done_slot (write_done_slot),
    .write_idle      (write_idle),
    .test_write_valid(test_write_valid),
    .test_bank       (test_bank),
    .test_row        (test_row),
    .test_write_data (test_write_data),
    .test_write_done (test_write_done),
    .read0_valid     (read0_valid),
    .read0_slot      (read0_slot),
    .read0_word      (read0_word),
    .read0_data      (read0_data),
    .read0_data_valid(read0_data_valid),
    .read1_valid     (read1_valid),
    .read1_bank      (read1_bank),
    .read1_row       (read1_row),
    .read1_data      (read1_data),
    .read1_data_valid(read1_data_valid)
  );

  // transform
  xform_seq u_xform_seq (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .window_pending   (window_pending),
    .window_first_slot(window_first_slot),
    .window_start     (window_start),
    .window_last_read (window_last_read),
    .advance          (advance),
    .window_beams_done(window_beams_done),
    .read0_valid      (read0_valid),
    .read0_slot       (read0_slot),
    .read0_word       (read0_word),
    .read0_data       (read0_data),
    .read0_data_valid (read0_data_valid),
    .point_valid      (point_valid),
    .point_real       (point_real),
    .point_data       (point_data),
    .window_first_read(window_first_read),
    .idle             (xform_idle)
  );

  hamming_window u_hamming_window (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .point_valid   (point_valid),
    .point_real    (point_real),
    .point_data    (point_data),
    .windowed_valid(windowed_valid),
    .windowed_real (windowed_real),
    .windowed_i    (windowed_i),
    .windowed_q    (windowed_q)
  );

  fft64_r4 u_fft (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .scan_en  (scan_en),
    .in_valid (windowed_valid),
    .in_real  (windowed_real),
    .in_i     (windowed_i),
    .in_q     (windowed_q),
    .out_valid(beam_valid),
    .out_real (beam_real),
    .out_i    (beam_i),
    .out_q    (beam_q)
  );

  beam_out #(
    .IN_FLIGHT(IN_FLIGHT)
  ) u_beam_out (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .beam_valid        (beam_valid),
    .beam_real         (beam_real),
    .beam_i            (beam_i),
    .beam_q            (beam_q),
    .m_axis_beam_tdata (m_axis_beam_tdata),
    .m_axis_beam_tvalid(m_axis_beam_tvalid),
    .m_axis_beam_tready(m_axis_beam_tready),
    .m_axis_beam_tlast (m_axis_beam_tlast),
    .m_axis_beam_tuser (m_axis_beam_tuser),
    .advance           (advance),
    .window_beams_done (window_beams_done),
    .window_done       (window_done),
    .idle              ()
  );

  // registers
  csr u_csr (
    .clk            (cfg_clk),
    .rst_n          (cfg_rst_sync_n),
    .clear_n        (cfg_clear_n),
    .scan_en        (scan_en),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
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
    .scan_en            (scan_en),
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

  // the flow stitches the scan chains
  assign scan_out = 4'b0000;

endmodule
