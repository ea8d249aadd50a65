`timescale 1ns/1ps

module tb_ring_ctrl;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       header_valid = 1'b0;
  logic [9:0] header_tag = '0;
  logic       decision_valid;
  logic       decision_keep;
  logic [6:0] decision_slot;
  logic       echo_truncated = 1'b0;
  logic [6:0] truncated_slot = '0;
  logic       write_done = 1'b0;
  logic [6:0] write_done_slot = '0;
  logic       window_pending;
  logic [6:0] window_first_slot;
  logic       window_start = 1'b0;
  logic       window_last_read = 1'b0;
  logic       ring_test = 1'b0;
  logic       demux_busy = 1'b0;
  logic       align_busy = 1'b0;
  logic       write_idle = 1'b1;
  logic       xform_idle = 1'b1;
  logic       ring_idle;
  logic       discard_echoes;
  logic       event_accepted;
  logic       event_dropped;
  logic       event_locked;
  logic       event_resync;
  logic       event_window_opened;

  always #5 clk = !clk;

  ring_ctrl u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .header_valid(header_valid),
    .header_tag(header_tag),
    .decision_valid(decision_valid),
    .decision_keep(decision_keep),
    .decision_slot(decision_slot),
    .echo_truncated(echo_truncated),
    .truncated_slot(truncated_slot),
    .write_done(write_done),
    .write_done_slot(write_done_slot),
    .window_pending(window_pending),
    .window_first_slot(window_first_slot),
    .window_start(window_start),
    .window_last_read(window_last_read),
    .ring_test(ring_test),
    .demux_busy(demux_busy),
    .align_busy(align_busy),
    .write_idle(write_idle),
    .xform_idle(xform_idle),
    .ring_idle(ring_idle),
    .discard_echoes(discard_echoes),
    .event_accepted(event_accepted),
    .event_dropped(event_dropped),
    .event_locked(event_locked),
    .event_resync(event_resync),
    .event_window_opened(event_window_opened)
  );

  typedef enum int {ACCEPTED, RESYNC, DUPLICATE, LATE, LOCKED, RESYNC_LOCKED} outcome_t;

  localparam int GAP_CYCLES = 2_844_416;

  int errors = 0;
  int decisions = 0;
  int windows_opened = 0;
  logic header_seen = 1'b0;

  // stimulus changes 1 ns after the edge
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // decision exactly one cycle after every header
  always @(posedge clk) begin
    if (rst_n) begin
      if (decision_valid !== header_seen)
        fail("decision_valid is not one cycle after header_valid");
      header_seen <= header_valid;
      if (event_window_opened)
        windows_opened++;
    end
  end

  task automatic header(input int tag, input outcome_t outcome, input int slot);
    logic expect_keep;
    tick();
    header_valid = 1'b1;
    header_tag = 10'(tag);
    tick();
    header_valid = 1'b0;
    decisions++;
    expect_keep = (outcome == ACCEPTED) || (outcome == RESYNC);
    if (decision_keep !== expect_keep)
      fail($sformatf("tag %0d keep %b, expected %b", tag, decision_keep, expect_keep));
    if (slot >= 0 && decision_slot !== 7'(slot))
      fail($sformatf("tag %0d slot %0d, expected %0d", tag, decision_slot, slot));
    if (event_accepted !== expect_keep || event_dropped !== !expect_keep)
      fail($sformatf("tag %0d accepted/dropped events %b%b", tag, event_accepted, event_dropped));
    if (event_locked !== (outcome == LOCKED || outcome == RESYNC_LOCKED))
      fail($sformatf("tag %0d locked event %b", tag, event_locked));
    if (event_resync !== (outcome == RESYNC || outcome == RESYNC_LOCKED))
      fail($sformatf("tag %0d resync event %b", tag, event_resync));
  endtask

  task automatic complete(input int slot);
    tick();
    write_done = 1'b1;
    write_done_slot = 7'(slot);
    tick();
    write_done = 1'b0;
  endtask

  task automatic truncate(input int slot);
    tick();
    echo_truncated = 1'b1;
    truncated_slot = 7'(slot);
    tick();
    echo_truncated = 1'b0;
  endtask

  function automatic int slot_of(input int base, input int offset);
    return (base + offset) % 96;
  endfunction

  function automatic logic [1:0] state_of(input int slot);
    return u_dut.slot_state[slot];
  endfunction

  // transform stand-in: takes every pending window and finishes it two cycles later
  bit xform_enabled = 1'b0;
  int started_first [$];

  initial begin
    forever begin
      tick();
      if (xform_enabled && window_pending) begin
        window_start = 1'b1;
        started_first.push_back(int'(window_first_slot));
        tick();
        window_start = 1'b0;
        repeat (2) tick();
        window_last_read = 1'b1;
        tick();
        window_last_read = 1'b0;
      end
    end
  end

  int base_slot;
  int base_tag;
  int expected_first [$];
  bit ring_idle_early;

  initial begin
    repeat (3) tick();
    rst_n = 1'b1;
    repeat (2) tick();

    // decision table
    header(100, RESYNC, 0);
    header(100, DUPLICATE, -1);
    header(101, ACCEPTED, 1);
    header(105, ACCEPTED, 5);
    header(103, ACCEPTED, 3);
    header(103, DUPLICATE, -1);
    header(97, ACCEPTED, 93);
    header(96, LATE, -1);
    header(105 + 1024 - 512, LATE, -1);
    header(113, ACCEPTED, 13);
    header(122, ACCEPTED, 22);
    if (state_of(0) != 2'd1 || state_of(13) != 2'd1)
      fail("an advance by nine cleared the ring");
    for (int i = 14; i < 22; i++)
      if (state_of(i) != 2'd0)
        fail($sformatf("slot %0d skipped by nine not cleared", i));
    header(132, RESYNC, 31);
    for (int i = 0; i < 96; i++)
      if (state_of(i) != ((i == 31) ? 2'd1 : 2'd0))
        fail($sformatf("slot %0d state %0d after resync", i, state_of(i)));
    header(132 + 511, RESYNC, 40);
    header((132 + 511 + 512) % 1024, LATE, -1);
    header(1023, RESYNC, 49);
    header(2, ACCEPTED, 52);
    header(1022, ACCEPTED, 48);
    header(1017, LATE, -1);
    $display("decision table: %0d headers, %0d errors", decisions, errors);

    // window-open order, with a truncated echo that restarts the run
    xform_enabled = 1'b1;
    header(500, RESYNC, -1);
    base_slot = int'(decision_slot);
    base_tag = 500;
    complete(base_slot);
    for (int i = 1; i < 160; i++) begin
      header(base_tag + i, ACCEPTED, slot_of(base_slot, i));
      if (i == 90)
        truncate(slot_of(base_slot, i));
      else if (i == 41)
        tick();
      else if (i == 42) begin
        complete(slot_of(base_slot, 42));
        complete(slot_of(base_slot, 41));
      end
      else
        complete(slot_of(base_slot, i));
      repeat (3) tick();
    end
    repeat (40) tick();
    for (int t = 63; t < 160; t++)
      if (t < 90 || t >= 90 + 64)
        expected_first.push_back(slot_of(base_slot, t - 63));
    if (started_first.size() != expected_first.size())
      fail($sformatf("%0d windows started, expected %0d", started_first.size(), expected_first.size()));
    for (int i = 0; i < expected_first.size() && i < started_first.size(); i++)
      if (started_first[i] != expected_first[i])
        fail($sformatf("window %0d first slot %0d, expected %0d", i, started_first[i], expected_first[i]));
    $display("window order: %0d windows in order, %0d errors so far", started_first.size(), errors);

    // an advance by eight clears the seven slots it skips
    header(base_tag + 167, ACCEPTED, slot_of(base_slot, 167));
    for (int i = 160; i < 167; i++)
      if (state_of(slot_of(base_slot, i)) != 2'd0)
        fail($sformatf("skipped slot %0d not cleared", slot_of(base_slot, i)));
    header(base_tag + 164, ACCEPTED, slot_of(base_slot, 164));
    xform_enabled = 1'b0;
    started_first.delete();
    repeat (30) tick();

    // locked drop: the pending window covers the slot of the pulse 96 later
    base_tag = 800;
    header(base_tag, RESYNC, -1);
    base_slot = int'(decision_slot);
    complete(base_slot);
    for (int i = 1; i < 96; i++) begin
      header(base_tag + i, ACCEPTED, slot_of(base_slot, i));
      if (i < 64)
        complete(slot_of(base_slot, i));
    end
    repeat (4) tick();
    if (!window_pending || window_first_slot != 7'(base_slot))
      fail("window of the locked-drop case did not open");
    header(base_tag + 96, LOCKED, base_slot);
    if (state_of(base_slot) != 2'd3)
      fail("locked slot is not failed");
    header(base_tag + 97, LOCKED, slot_of(base_slot, 1));
    xform_enabled = 1'b1;
    repeat (30) tick();
    xform_enabled = 1'b0;
    header(base_tag + 98, ACCEPTED, slot_of(base_slot, 2));
    repeat (4) tick();

    // a window that opens in the cycle of the decision locks its slots for it
    base_tag = 1000;
    header(base_tag, RESYNC, -1);
    base_slot = int'(decision_slot);
    complete(base_slot);
    for (int i = 1; i < 96; i++) begin
      header(base_tag + i, ACCEPTED, slot_of(base_slot, i));
      if (i < 63)
        complete(slot_of(base_slot, i));
    end
    repeat (4) tick();
    windows_opened = 0;
    tick();
    write_done = 1'b1;
    write_done_slot = 7'(slot_of(base_slot, 63));
    tick();
    write_done = 1'b0;
    header_valid = 1'b1;
    header_tag = 10'(base_tag + 96);
    tick();
    header_valid = 1'b0;
    if (decision_keep || !event_locked)
      fail("header in the cycle of a window opening was not locked");
    repeat (4) tick();
    if (windows_opened != 1)
      fail($sformatf("%0d windows opened in the same-cycle case, expected 1", windows_opened));
    xform_enabled = 1'b1;
    repeat (40) tick();
    xform_enabled = 1'b0;

    // one cycle earlier the header wins and evicts the window's first echo
    base_tag = 1172;
    header(base_tag, RESYNC, -1);
    base_slot = int'(decision_slot);
    complete(base_slot);
    for (int i = 1; i < 96; i++) begin
      header(base_tag + i, ACCEPTED, slot_of(base_slot, i));
      if (i < 63)
        complete(slot_of(base_slot, i));
    end
    repeat (4) tick();
    windows_opened = 0;
    tick();
    write_done = 1'b1;
    write_done_slot = 7'(slot_of(base_slot, 63));
    header_valid = 1'b1;
    header_tag = 10'(base_tag + 96);
    tick();
    write_done = 1'b0;
    header_valid = 1'b0;
    if (!decision_keep)
      fail("header a cycle before the window opening was not accepted");
    repeat (6) tick();
    if (windows_opened != 0)
      fail("a window opened on an evicted echo");

    // ring test entered with windows pending
    base_tag = 1368;
    header(base_tag, RESYNC, -1);
    base_slot = int'(decision_slot);
    complete(base_slot);
    for (int i = 1; i < 70; i++) begin
      header(base_tag + i, ACCEPTED, slot_of(base_slot, i));
      complete(slot_of(base_slot, i));
    end
    repeat (4) tick();
    if (!window_pending)
      fail("no window pending before the ring test");
    demux_busy = 1'b1;
    align_busy = 1'b1;
    write_idle = 1'b0;
    xform_idle = 1'b0;
    ring_test = 1'b1;
    tick();
    tick();
    if (!discard_echoes)
      fail("discard_echoes did not follow ring_test");
    if (window_pending)
      fail("pending windows were not discarded");
    ring_idle_early = 1'b0;
    demux_busy = 1'b0;
    repeat (3) begin
      tick();
      ring_idle_early |= ring_idle;
    end
    align_busy = 1'b0;
    repeat (3) begin
      tick();
      ring_idle_early |= ring_idle;
    end
    write_idle = 1'b1;
    repeat (3) begin
      tick();
      ring_idle_early |= ring_idle;
    end
    if (ring_idle_early)
      fail("ring_idle rose before the transform was idle");
    xform_idle = 1'b1;
    repeat (3) tick();
    if (!ring_idle)
      fail("ring_idle did not rise");
    demux_busy = 1'b1;
    repeat (3) tick();
    if (!ring_idle)
      fail("ring_idle fell while discarding");
    demux_busy = 1'b0;
    ring_test = 1'b0;
    repeat (2) tick();
    if (ring_idle || discard_echoes)
      fail("ring test did not end");
    for (int i = 0; i < 96; i++)
      if (state_of(i) != 2'd0)
        fail($sformatf("slot %0d state %0d after the ring test", i, state_of(i)));
    header(base_tag + 70, RESYNC, -1);
    header(base_tag + 71, ACCEPTED, -1);

    // header gap, one cycle short of the limit, at the limit, and past it
    repeat (GAP_CYCLES - 3) tick();
    header(base_tag + 72, ACCEPTED, -1);
    header(base_tag + 73, ACCEPTED, -1);
    repeat (GAP_CYCLES - 2) tick();
    header(base_tag + 74, RESYNC, -1);
    header(base_tag + 75, ACCEPTED, -1);
    repeat (GAP_CYCLES + 8) tick();
    for (int i = 0; i < 96; i++)
      if (state_of(i) != 2'd0)
        fail($sformatf("slot %0d state %0d after a header gap", i, state_of(i)));
    header(base_tag + 76, RESYNC, -1);
    header(base_tag + 77, ACCEPTED, -1);
    $display("header gap: %0d errors so far", errors);

    repeat (4) tick();
    if (errors == 0)
      $display("PASS tb_ring_ctrl: %0d headers", decisions);
    else
      $fatal(1, "FAIL tb_ring_ctrl: %0d errors", errors);
    $finish;
  end

endmodule
