module ring_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       header_valid,
  input  logic [9:0] header_tag,
  output logic       decision_valid,
  output logic       decision_keep,
  output logic [6:0] decision_slot,
  input  logic       echo_truncated,
  input  logic [6:0] truncated_slot,
  input  logic       write_done,
  input  logic [6:0] write_done_slot,
  output logic       window_pending,
  output logic [6:0] window_first_slot,
  input  logic       window_start,
  input  logic       window_last_read,
  input  logic       ring_test,
  input  logic       demux_busy,
  input  logic       align_busy,
  input  logic       write_idle,
  input  logic       xform_idle,
  output logic       ring_idle,
  output logic       discard_echoes,
  output logic       event_accepted,
  output logic       event_dropped,
  output logic       event_locked,
  output logic       event_resync,
  output logic       event_window_opened
);

  localparam int SLOTS = 96;
  localparam int QUEUE_DEPTH = 33;
  localparam int GAP_CYCLES = 2_844_416;
  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_WRITING = 2'd1;
  localparam logic [1:0] SLOT_COMPLETE = 2'd2;
  localparam logic [1:0] SLOT_FAILED = 2'd3;

  // offset is signed, -96 to 95
  function automatic logic [6:0] slot_add(input logic [6:0] slot, input logic [7:0] offset);
    logic [8:0] sum;
    sum = {2'b00, slot} + {offset[7], offset};
    if (sum[8])
      sum = sum + 9'd96;
    else if (sum >= 9'd96)
      sum = sum - 9'd96;
    return sum[6:0];
  endfunction

  function automatic logic [6:0] slot_distance(input logic [6:0] to_slot, input logic [6:0] from_slot);
    logic [7:0] difference;
    difference = {1'b0, to_slot} - {1'b0, from_slot};
    if (difference[7])
      difference = difference + 8'd96;
    return difference[6:0];
  endfunction

  logic [1:0] slot_state [SLOTS];
  logic [9:0] newest_tag;
  logic [6:0] newest_slot;
  logic       resync_pending;
  logic       test_active;
  logic       ring_test_q;
  logic       ring_test_exit;
  logic [21:0] gap_count;
  logic       gap_expired;

  // CONTROL.RING_TEST comes from a cfg_clk register, so it is registered here
  // before it reaches the slot states
  assign ring_test_exit = ring_test_q & !test_active;

  // header classification
  logic [9:0] tag_distance;
  logic       tag_ahead;
  logic       near_ahead;
  logic       near_behind;
  logic       resync;
  logic [7:0] header_offset;
  logic [6:0] header_slot;
  logic [1:0] header_slot_state;
  logic       accept;
  logic       locked;
  logic       keep;

  assign tag_distance = header_tag - newest_tag;
  assign tag_ahead = !tag_distance[9] & (tag_distance != 10'd0);
  assign near_ahead = tag_ahead & (tag_distance <= 10'd9);
  assign near_behind = tag_distance >= 10'd1016;
  assign resync = resync_pending | ring_test_exit | gap_expired | (tag_ahead & !near_ahead);

  // A resynchronizing header takes the slot nine after the newest. Headers up
  // to eight behind it then land on the ring's oldest slots, never on a slot
  // whose last writes and completion are still in flight.
  assign header_offset = resync ? 8'd9 : {{3{tag_distance[4]}}, tag_distance[4:0]};
  assign header_slot = slot_add(newest_slot, header_offset);
  assign header_slot_state = slot_state[header_slot];

  assign accept = resync | near_ahead | (near_behind & (header_slot_state == SLOT_EMPTY));

  // frontier
  logic [9:0] frontier_tag;
  logic [6:0] frontier_slot;
  logic [6:0] run_length;
  logic [9:0] frontier_distance;
  logic       frontier_ahead;
  logic       frontier_stale;
  logic       frontier_far;
  logic [1:0] frontier_state;
  logic [6:0] resident_limit;
  logic [6:0] resident_run;
  logic [6:0] run_next;
  logic       frontier_complete;
  logic       frontier_missing;
  logic       open_window;
  logic [6:0] open_first;

  assign frontier_distance = newest_tag - frontier_tag;
  assign frontier_ahead = frontier_distance[9];
  assign frontier_stale = !frontier_ahead & (frontier_distance >= 10'd96);
  assign frontier_far = !frontier_ahead & (frontier_distance > 10'd8);
  assign frontier_state = slot_state[frontier_slot];

  // the run only counts tags the ring still holds, the newest 96
  assign resident_limit = 7'd95 - frontier_distance[6:0];
  assign resident_run = (!frontier_ahead && (resident_limit < run_length)) ? resident_limit : run_length;
  assign run_next = (resident_run == 7'd64) ? 7'd64 : resident_run + 7'd1;

  // the slots still hold their old states in the cycle the ring test ends,
  // so the frontier waits one more cycle for the clear
  assign frontier_complete = !test_active & !ring_test_q & !frontier_ahead & !frontier_stale & (frontier_state == SLOT_COMPLETE);
  assign frontier_missing = !test_active & !ring_test_q & !frontier_ahead & !frontier_stale & ((frontier_state == SLOT_FAILED) | ((frontier_state == SLOT_EMPTY) & frontier_far));
  assign open_window = frontier_complete & (run_next == 7'd64);
  assign open_first = slot_add(frontier_slot, 8'd33);

  // pending queue and lock span
  logic [6:0] queue_slot [QUEUE_DEPTH];
  logic [5:0] queue_head;
  logic [5:0] queue_tail;
  logic [5:0] queue_count;
  logic       queue_clk;
  logic       running;
  logic [6:0] running_first;
  logic [6:0] newest_first;
  logic       span_active;
  logic [6:0] oldest_first;
  logic [6:0] newest_first_live;
  logic [6:0] span_length;
  logic [6:0] open_span_length;
  logic [6:0] header_from_oldest;
  logic [6:0] header_from_open;

  assign window_pending = queue_count != 6'd0;
  assign window_first_slot = queue_slot[queue_head];

  assign span_active = running | window_pending;
  assign oldest_first = running ? running_first : window_first_slot;
  assign newest_first_live = window_pending ? newest_first : running_first;
  assign span_length = (slot_distance(newest_first_live, oldest_first) >= 7'd32) ? 7'd96 : slot_distance(newest_first_live, oldest_first) + 7'd64;
  assign open_span_length = (slot_distance(open_first, oldest_first) >= 7'd32) ? 7'd96 : slot_distance(open_first, oldest_first) + 7'd64;
  assign header_from_oldest = slot_distance(header_slot, oldest_first);
  assign header_from_open = slot_distance(header_slot, open_first);

  // a window opening in this cycle already locks its slots for this header
  always_comb begin
    if (open_window && span_active)
      locked = accept & (header_from_oldest < open_span_length);
    else if (open_window)
      locked = accept & (header_from_open < 7'd64);
    else
      locked = accept & span_active & (header_from_oldest < span_length);
  end

  assign keep = accept & !locked;

  clock_gate u_gate_queue (
    .clk(clk),
    .enable(open_window),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_tail == 6'(i))
        queue_slot[i] <= open_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 6'd0;
      queue_tail <= 6'd0;
      queue_count <= 6'd0;
      newest_first <= 7'd0;
      running <= 1'b0;
      running_first <= 7'd0;
    end else begin
      if (test_active) begin
        queue_head <= 6'd0;
        queue_tail <= 6'd0;
        queue_count <= 6'd0;
      end else begin
        if (open_window)
          queue_tail <= (queue_tail == 6'(QUEUE_DEPTH - 1)) ? 6'd0 : queue_tail + 6'd1;
        if (window_start)
          queue_head <= (queue_head == 6'(QUEUE_DEPTH - 1)) ? 6'd0 : queue_head + 6'd1;
        queue_count <= queue_count + {5'd0, open_window} - {5'd0, window_start};
      end

      if (open_window)
        newest_first <= open_first;

      if (window_start) begin
        running <= 1'b1;
        running_first <= window_first_slot;
      end else if (window_last_read) begin
        running <= 1'b0;
      end
    end
  end

  // slot states
  logic header_resync;
  logic clear_all;

  assign header_resync = header_valid & resync;
  assign clear_all = header_resync | ring_test_exit | gap_expired;

  // an advance by d clears the d - 1 slots after the old newest, which lie in two groups of eight
  logic [6:0]  skip_start;
  logic [3:0]  skip_group;
  logic [3:0]  skip_next_group;
  logic [15:0] skip_mask;

  assign skip_start = slot_add(newest_slot, 8'd1);
  assign skip_group = skip_start[6:3];
  assign skip_next_group = (skip_group == 4'd11) ? 4'd0 : skip_group + 4'd1;

  always_comb begin
    skip_mask = 16'd0;
    if (header_valid && near_ahead)
      skip_mask = ((16'd1 << (tag_distance[3:0] - 4'd1)) - 16'd1) << skip_start[2:0];
  end

  // events are written by index from the lowest priority up, so that a later write to a slot wins.
  // Decoding all 96 slots for every event in every cycle would dominate simulation time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++)
        slot_state[i] <= SLOT_EMPTY;
    end else begin
      // completion and truncation scan the slots in their own cycles, because indexed writes
      // would need two more 96-way reads of the state.
      if (write_done || echo_truncated) begin
        for (int i = 0; i < SLOTS; i++) begin
          if (slot_state[i] == SLOT_WRITING) begin
            if (echo_truncated && (truncated_slot == 7'(i)))
              slot_state[i] <= SLOT_FAILED;
            else if (write_done && (write_done_slot == 7'(i)))
              slot_state[i] <= SLOT_COMPLETE;
          end
        end
      end

      if (clear_all) begin
        for (int i = 0; i < SLOTS; i++)
          slot_state[i] <= SLOT_EMPTY;
      end else begin
        for (int i = 0; i < 8; i++) begin
          if (skip_mask[i])
            slot_state[{skip_group, 3'(i)}] <= SLOT_EMPTY;
          if (skip_mask[8 + i])
            slot_state[{skip_next_group, 3'(i)}] <= SLOT_EMPTY;
        end
      end

      if (header_valid && accept)
        slot_state[header_slot] <= locked ? SLOT_FAILED : SLOT_WRITING;
    end
  end

  // newest pulse and frontier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_tag <= 10'd0;
      newest_slot <= 7'd87;
      resync_pending <= 1'b1;
      frontier_tag <= 10'd0;
      frontier_slot <= 7'd95;
      run_length <= 7'd0;
    end else begin
      if (header_valid)
        resync_pending <= 1'b0;
      else if (ring_test_exit || gap_expired)
        resync_pending <= 1'b1;

      if (header_valid && (resync || near_ahead)) begin
        newest_tag <= header_tag;
        newest_slot <= header_slot;
      end

      if (header_resync) begin
        frontier_tag <= header_tag - 10'd8;
        frontier_slot <= slot_add(header_slot, 8'd88);
        run_length <= 7'd0;
      end else if (!test_active && frontier_stale) begin
        frontier_tag <= newest_tag - 10'd95;
        frontier_slot <= slot_add(newest_slot, 8'd1);
        run_length <= 7'd0;
      end else if (frontier_complete || frontier_missing) begin
        frontier_tag <= frontier_tag + 10'd1;
        frontier_slot <= slot_add(frontier_slot, 8'd1);
        run_length <= frontier_complete ? run_next : 7'd0;
      end
    end
  end

  // A tag 512 or more ahead reads as behind, so a long gap is found by time.
  // The count holds at zero while a resynchronization is due anyway.
  // gap_expired is registered a cycle ahead to keep the compare off the
  // header decision path, and is high in the cycle GAP_CYCLES after a header.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= 22'd0;
      gap_expired <= 1'b0;
    end else begin
      if (header_valid || resync_pending)
        gap_count <= 22'd0;
      else
        gap_count <= gap_count + 22'd1;
      gap_expired <= !header_valid && !resync_pending && (gap_count == 22'(GAP_CYCLES - 2));
    end
  end

  // ring test copies
  // never reset, because CONTROL.RING_TEST is a cfg register that a core reset
  // leaves set, and the first header after the release must already be
  // discarded
  always_ff @(posedge clk) begin
    test_active <= ring_test;
    ring_test_q <= test_active;
    discard_echoes <= test_active;
  end

  // decision, events and ring idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_keep <= 1'b0;
      decision_slot <= 7'd0;
      event_accepted <= 1'b0;
      event_dropped <= 1'b0;
      event_locked <= 1'b0;
      event_resync <= 1'b0;
      event_window_opened <= 1'b0;
      ring_idle <= 1'b0;
    end else begin
      decision_valid <= header_valid;
      decision_keep <= header_valid & keep;
      decision_slot <= header_slot;
      event_accepted <= header_valid & keep;
      event_dropped <= header_valid & !keep;
      event_locked <= header_valid & locked;
      event_resync <= header_resync;
      event_window_opened <= open_window;
      ring_idle <= test_active & (ring_idle | (discard_echoes & !header_valid & !decision_valid & !demux_busy & !align_busy & write_idle & xform_idle & !running));
    end
  end

endmodule
