const
  SLOTS: 6;
  WINDOW: 3;
  REORDER: 2;
  TAGS: 16;
  WORDS: 2;
  IN_FLIGHT: 2;
  -- The real tail lets four decisions pass an echo's last words. Two take
  -- the run past five minutes.
  CROSSINGS: 1;
  QUEUE: SLOTS - WINDOW + 1;

type
  slot_t: 0..SLOTS - 1;
  tag_t: 0..TAGS - 1;
  distance_t: -(TAGS / 2)..(TAGS / 2) - 1;
  word_t: 0..WORDS - 1;
  count_t: 0..WORDS;
  slot_state_t: enum { EMPTY, WRITING, COMPLETE, FAILED };
  demux_mode_t: enum { IDLE, KEEP, SKIP };

  window_t: record
    first_slot: slot_t;
    first_tag: tag_t;
  end;

  word_entry_t: record
    slot: slot_t;
    tag: tag_t;
    word: word_t;
    crossed: 0..CROSSINGS;
  end;

  -- words of one tag held in a slot, counted from word 0
  slot_data_t: record
    tag: tag_t;
    words: count_t;
  end;

var
  synced: boolean;
  newest: tag_t;
  newest_slot: slot_t;
  slot_state: array [slot_t] of slot_state_t;
  slot_data: array [slot_t] of slot_data_t;

  frontier: tag_t;
  run: 0..WINDOW;
  pending: array [0..QUEUE - 1] of window_t;
  pending_count: 0..QUEUE;
  running: boolean;
  running_window: window_t;

  demux_mode: demux_mode_t;
  demux_tag: tag_t;
  demux_slot: slot_t;
  demux_sent: count_t;
  flight: array [0..IN_FLIGHT - 1] of word_entry_t;
  flight_count: 0..IN_FLIGHT;

  ring_test: boolean;
  ring_idle: boolean;

  last_window_tag: tag_t;
  quiet: boolean;

function distance(a: tag_t; b: tag_t): distance_t;
begin
  return ((a - b + TAGS + TAGS / 2) % TAGS) - TAGS / 2;
end;

function slot_plus(s: slot_t; d: distance_t): slot_t;
begin
  return (s + d + 4 * SLOTS) % SLOTS;
end;

function implied_tag(s: slot_t): tag_t;
begin
  return (newest - (newest_slot - s + SLOTS) % SLOTS + TAGS) % TAGS;
end;

function window_active(): boolean;
begin
  return running | pending_count > 0;
end;

function lock_span(s: slot_t): boolean;
var oldest: slot_t; youngest: slot_t; span: 0..2 * SLOTS;
begin
  if !window_active() then
    return false;
  end;
  if running then
    oldest := running_window.first_slot;
  else
    oldest := pending[0].first_slot;
  end;
  if pending_count > 0 then
    youngest := pending[pending_count - 1].first_slot;
  else
    youngest := running_window.first_slot;
  end;
  span := (youngest - oldest + SLOTS) % SLOTS + WINDOW;
  if span > SLOTS then
    span := SLOTS;
  end;
  return (s - oldest + SLOTS) % SLOTS < span;
end;

function in_window(w: window_t; s: slot_t): boolean;
begin
  return (s - w.first_slot + SLOTS) % SLOTS < WINDOW;
end;

function held_by_window(s: slot_t): boolean;
begin
  if running & in_window(running_window, s) then
    return true;
  end;
  for i: 0..QUEUE - 1 do
    if i < pending_count & in_window(pending[i], s) then
      return true;
    end;
  end;
  return false;
end;

function window_intact(w: window_t): boolean;
var s: slot_t;
begin
  for k: 0..WINDOW - 1 do
    s := slot_plus(w.first_slot, k);
    if isundefined(slot_data[s].tag) then
      return false;
    end;
    if slot_data[s].tag != (w.first_tag + k) % TAGS | slot_data[s].words != WORDS then
      return false;
    end;
  end;
  return true;
end;

function frontier_distance(): distance_t;
begin
  return distance(frontier, newest);
end;

function frontier_can_step(): boolean;
var d: distance_t; s: slot_t;
begin
  if !synced | ring_test then
    return false;
  end;
  d := frontier_distance();
  if d > 0 then
    return false;
  end;
  if d <= -SLOTS then
    return true;
  end;
  s := slot_plus(newest_slot, d);
  switch slot_state[s]
    case COMPLETE, FAILED:
      return true;
    case EMPTY:
      return d < -REORDER;
  else
    return false;
  end;
end;

function rotate_tag(t: tag_t; amount: tag_t): tag_t;
begin
  return (t - amount + TAGS) % TAGS;
end;

function rotate_slot(s: slot_t; amount: slot_t): slot_t;
begin
  return (s - amount + SLOTS) % SLOTS;
end;

procedure rotate_window(var w: window_t; by_slot: slot_t; by_tag: tag_t);
begin
  if !isundefined(w.first_slot) then
    w.first_slot := rotate_slot(w.first_slot, by_slot);
    w.first_tag := rotate_tag(w.first_tag, by_tag);
  end;
end;

-- The protocol only uses tag and slot differences, so every state is
-- rotated to put the newest pulse at tag 0 in slot 0. This folds the
-- SLOTS * TAGS rotations of one state into one.
procedure normalize();
var
  by_slot: slot_t;
  by_tag: tag_t;
  states: array [slot_t] of slot_state_t;
  data: array [slot_t] of slot_data_t;
begin
  by_slot := newest_slot;
  if synced then
    by_tag := newest;
  else
    by_tag := 0;
  end;
  if by_slot = 0 & by_tag = 0 then
    return;
  end;

  for s: slot_t do
    states[s] := slot_state[s];
    if isundefined(slot_data[s].tag) then
      undefine data[s];
    else
      data[s].tag := rotate_tag(slot_data[s].tag, by_tag);
      data[s].words := slot_data[s].words;
    end;
  end;
  for s: slot_t do
    slot_state[rotate_slot(s, by_slot)] := states[s];
    if isundefined(data[s].tag) then
      undefine slot_data[rotate_slot(s, by_slot)];
    else
      slot_data[rotate_slot(s, by_slot)] := data[s];
    end;
  end;

  for i: 0..QUEUE - 1 do
    rotate_window(pending[i], by_slot, by_tag);
  end;
  rotate_window(running_window, by_slot, by_tag);
  if !isundefined(demux_slot) then
    demux_slot := rotate_slot(demux_slot, by_slot);
  end;
  if !isundefined(demux_tag) then
    demux_tag := rotate_tag(demux_tag, by_tag);
  end;
  for i: 0..IN_FLIGHT - 1 do
    if !isundefined(flight[i].slot) then
      flight[i].slot := rotate_slot(flight[i].slot, by_slot);
      flight[i].tag := rotate_tag(flight[i].tag, by_tag);
    end;
  end;
  if synced then
    newest := 0;
    if !isundefined(frontier) then
      frontier := rotate_tag(frontier, by_tag);
    end;
    if !isundefined(last_window_tag) then
      last_window_tag := rotate_tag(last_window_tag, by_tag);
    end;
  end;
  newest_slot := 0;
end;

procedure tidy();
begin
  -- idle fields are undefined so that equal states compare equal
  for s: slot_t do
    if (slot_state[s] = EMPTY | slot_state[s] = FAILED) & !held_by_window(s) then
      undefine slot_data[s];
    end;
  end;
  for i: 0..QUEUE - 1 do
    if i >= pending_count then
      undefine pending[i];
    end;
  end;
  for i: 0..IN_FLIGHT - 1 do
    if i >= flight_count then
      undefine flight[i];
    end;
  end;
  if !running then
    undefine running_window;
  end;
  if demux_mode = IDLE then
    undefine demux_tag;
    undefine demux_slot;
    undefine demux_sent;
  end;
  if !synced then
    undefine newest;
    undefine frontier;
    undefine run;
    undefine last_window_tag;
  elsif ring_test then
    -- the exit clears every slot and unsynchronizes, so during the test only
    -- the running window's data is kept
    for s: slot_t do
      slot_state[s] := EMPTY;
      if !held_by_window(s) then
        undefine slot_data[s];
      end;
    end;
    undefine frontier;
    undefine run;
    undefine last_window_tag;
  else
    -- The last window's tag is dropped a whole ring behind, because one more
    -- advance of REORDER + 1 would take it past half the tag space, where it
    -- reads as ahead.
    if !isundefined(last_window_tag) then
      if distance(last_window_tag, newest) <= -SLOTS then
        undefine last_window_tag;
      end;
    end;
    -- The run only counts through its clamp, so the clamped value is stored
    -- to merge states that behave alike.
    if frontier_distance() <= -SLOTS then
      run := 0;
    elsif frontier_distance() <= 0 & run > SLOTS - 1 + frontier_distance() then
      run := SLOTS - 1 + frontier_distance();
    end;
  end;
  normalize();
end;

procedure clear_slots();
begin
  for s: slot_t do
    slot_state[s] := EMPTY;
  end;
end;

procedure take_slot(s: slot_t; h: tag_t);
begin
  if lock_span(s) then
    slot_state[s] := FAILED;
    demux_mode := SKIP;
  else
    slot_state[s] := WRITING;
    demux_mode := KEEP;
    demux_tag := h;
    demux_slot := s;
    demux_sent := 0;
  end;
end;

function resync_slot(): slot_t;
begin
  return slot_plus(newest_slot, REORDER + 1);
end;

procedure resynchronize(h: tag_t);
var s: slot_t;
begin
  s := resync_slot();
  clear_slots();
  synced := true;
  newest := h;
  newest_slot := s;
  frontier := (h - REORDER + TAGS) % TAGS;
  run := 0;
  undefine last_window_tag;
  take_slot(s, h);
end;

-- the ring control jumps a whole ring behind in the cycle after the header,
-- so the next header waits for the jump
function frontier_stale(): boolean;
begin
  if !synced | ring_test then
    return false;
  end;
  return frontier_distance() <= -SLOTS;
end;

function in_flight(s: slot_t): boolean;
begin
  for i: 0..IN_FLIGHT - 1 do
    if i < flight_count & flight[i].slot = s then
      return true;
    end;
  end;
  return false;
end;

-- In the real ring the headers decided during an echo's tail move the newest
-- slot at most 44 slots past the echo's slot. In six slots two moves after a
-- late echo can already wrap onto it, so a header that would take or clear
-- the slot of a word in flight by wrapping round is not offered.
function wraps_onto_flight(h: tag_t): boolean;
var d: distance_t;
begin
  if ring_test then
    return false;
  end;
  if !synced then
    return in_flight(resync_slot());
  end;
  d := distance(h, newest);
  if d > REORDER + 1 then
    return in_flight(resync_slot());
  end;
  for k: 1..REORDER + 1 do
    if k <= d & in_flight(slot_plus(newest_slot, k)) then
      return true;
    end;
  end;
  return false;
end;

procedure write_done(s: slot_t);
begin
  -- a resynchronization or a ring test exit can empty the slot while its
  -- echo is still written, so a completion for a slot that is not writing
  -- is ignored
  if slot_state[s] = WRITING then
    slot_state[s] := COMPLETE;
  end;
end;

procedure open_window(last_slot: slot_t; last_tag: tag_t);
var w: window_t;
begin
  w.first_slot := slot_plus(last_slot, 1 - WINDOW);
  w.first_tag := (last_tag + 1 - WINDOW + TAGS) % TAGS;
  assert window_intact(w) "window opened on data of another pulse";
  if !isundefined(last_window_tag) then
    assert distance(w.first_tag, last_window_tag) > 0 "windows out of tag order";
  end;
  last_window_tag := w.first_tag;
  assert pending_count < QUEUE "pending queue overflow";
  pending[pending_count] := w;
  pending_count := pending_count + 1;
end;

startstate
begin
  synced := false;
  newest_slot := 0;
  clear_slots();
  pending_count := 0;
  running := false;
  demux_mode := IDLE;
  flight_count := 0;
  ring_test := false;
  ring_idle := false;
  quiet := false;
  tidy();
end;

-- header decision
ruleset h: tag_t do
  -- Every header more than REORDER + 1 behind is dropped alike, so only the
  -- nearest late one is offered. A far header takes the same slot at any
  -- distance, and only REORDER + 2 ahead is offered to keep the run under
  -- five minutes.
  rule "header"
    !quiet & demux_mode = IDLE & !(flight_count > 0 & flight[0].crossed = CROSSINGS)
    & !frontier_stale() & !wraps_onto_flight(h)
    & (!synced | ring_test
       | (distance(h, newest) >= -REORDER - 1 & distance(h, newest) <= REORDER + 2))
  ==>
  var d: distance_t;
  begin
    -- the last words of earlier echoes may still be in flight
    for i: 0..IN_FLIGHT - 1 do
      if i < flight_count then
        flight[i].crossed := flight[i].crossed + 1;
      end;
    end;

    if ring_test then
      demux_mode := SKIP;
    elsif !synced then
      resynchronize(h);
    else
      d := distance(h, newest);
      if d = 0 | d < -REORDER then
        demux_mode := SKIP;
      elsif d > REORDER + 1 then
        resynchronize(h);
      elsif d > 0 then
        for k: 1..REORDER do
          if k < d then
            slot_state[slot_plus(newest_slot, k)] := EMPTY;
          end;
        end;
        newest := h;
        newest_slot := slot_plus(newest_slot, d);
        take_slot(newest_slot, h);
      elsif slot_state[slot_plus(newest_slot, d)] = EMPTY then
        take_slot(slot_plus(newest_slot, d), h);
      else
        demux_mode := SKIP;
      end;
    end;
    tidy();
  end;
end;

-- guards of the rules that are not inputs
function can_send_word(): boolean;
begin
  return demux_mode = KEEP & demux_sent < WORDS & flight_count < IN_FLIGHT;
end;

function can_end_echo(): boolean;
begin
  return demux_mode = KEEP & demux_sent = WORDS;
end;

function can_truncate(): boolean;
begin
  return demux_mode = KEEP & demux_sent < WORDS;
end;

function can_end_dropped(): boolean;
begin
  return demux_mode = SKIP;
end;

function can_write(): boolean;
begin
  return flight_count > 0;
end;

function can_step_frontier(): boolean;
begin
  return !ring_test & frontier_can_step();
end;

function can_start_window(): boolean;
begin
  return !running & pending_count > 0 & !ring_test;
end;

function can_finish_window(): boolean;
begin
  return running;
end;

function can_raise_idle(): boolean;
begin
  return ring_test & !ring_idle & demux_mode != KEEP & flight_count = 0 & !running;
end;

function moving(): boolean;
begin
  return can_send_word() | can_end_echo() | can_truncate() | can_end_dropped()
       | can_write() | can_step_frontier() | can_start_window()
       | can_finish_window() | can_raise_idle();
end;

-- echo body
rule "kept word"
  can_send_word()
==>
begin
  flight[flight_count].slot := demux_slot;
  flight[flight_count].tag := demux_tag;
  flight[flight_count].word := demux_sent;
  flight[flight_count].crossed := 0;
  flight_count := flight_count + 1;
  demux_sent := demux_sent + 1;
  tidy();
end;

rule "tlast"
  can_end_echo()
==>
begin
  demux_mode := IDLE;
  tidy();
end;

rule "truncated tlast"
  can_truncate()
==>
begin
  if slot_state[demux_slot] = WRITING then
    slot_state[demux_slot] := FAILED;
  end;
  demux_mode := IDLE;
  tidy();
end;

rule "dropped echo ends"
  can_end_dropped()
==>
begin
  demux_mode := IDLE;
  tidy();
end;

-- router write
rule "ring write"
  can_write()
==>
var e: word_entry_t;
begin
  e := flight[0];
  for i: 0..IN_FLIGHT - 2 do
    flight[i] := flight[i + 1];
  end;
  flight_count := flight_count - 1;

  assert !lock_span(e.slot) "locked slot written";
  if e.word = 0 then
    slot_data[e.slot].tag := e.tag;
    slot_data[e.slot].words := 1;
  elsif !isundefined(slot_data[e.slot].tag) then
    if slot_data[e.slot].tag = e.tag & slot_data[e.slot].words = e.word then
      slot_data[e.slot].words := e.word + 1;
    elsif slot_data[e.slot].words > e.word then
      slot_data[e.slot].words := e.word;
    end;
  end;

  if e.word = WORDS - 1 then
    write_done(e.slot);
  end;
  tidy();
end;

-- window-open rule
-- the frontier stops during the ring test, because a window opened after
-- entry would stay pending while the test writes its slots
rule "frontier"
  can_step_frontier()
==>
var d: distance_t; s: slot_t;
begin
  d := frontier_distance();
  s := slot_plus(newest_slot, d);
  if d <= -SLOTS then
    frontier := (newest - SLOTS + 1 + TAGS) % TAGS;
    run := 0;
  else
    -- the run counts only tags whose slots the ring still holds
    if slot_state[s] = COMPLETE then
      if run > SLOTS - 1 + d then
        run := SLOTS - 1 + d;
      end;
      if run < WINDOW then
        run := run + 1;
      end;
      if run = WINDOW then
        open_window(s, frontier);
      end;
    else
      run := 0;
    end;
    frontier := (frontier + 1) % TAGS;
  end;
  tidy();
end;

-- transform
rule "window start"
  can_start_window()
==>
begin
  running_window := pending[0];
  running := true;
  for i: 0..QUEUE - 2 do
    pending[i] := pending[i + 1];
  end;
  pending_count := pending_count - 1;
  tidy();
end;

rule "window last read"
  can_finish_window()
==>
begin
  assert window_intact(running_window) "window data changed before its last read";
  running := false;
  tidy();
end;

-- ring test
rule "ring test set"
  !quiet & !ring_test
==>
begin
  ring_test := true;
  pending_count := 0;
  tidy();
end;

rule "ring idle"
  can_raise_idle()
==>
begin
  ring_idle := true;
end;

-- Test data is not kept, because the exit clears every slot and no window
-- can be read during the test.
ruleset s: slot_t do
  rule "ring test write"
    !quiet & ring_idle
  ==>
  begin
    assert !held_by_window(s) "ring test wrote a window's slot";
  end;
end;

rule "ring test clear"
  !quiet & ring_test
==>
begin
  ring_test := false;
  ring_idle := false;
  clear_slots();
  synced := false;
  tidy();
end;

-- The gap timer expires long after the last header, so no frontier jump is
-- due and every word that crossed a header has landed. It may also expire
-- during the ring test, but the exit clears the same slots.
rule "header gap"
  !quiet & synced & !ring_test & !frontier_stale()
  & (flight_count = 0 | flight[0].crossed = 0)
==>
begin
  clear_slots();
  synced := false;
  tidy();
end;

-- Every internal rule makes progress and none can fire forever, so once the
-- inputs stop the model comes to rest where only an input could fire, and it
-- must be settled there. The inputs are stopped only in such states, because
-- every state on the way to one is also reached with the inputs running. A
-- quiet state that is not settled is reported as stuck.
rule "inputs stop"
  !quiet & !moving()
==>
begin
  quiet := true;
end;

function settled(): boolean;
begin
  return demux_mode = IDLE & flight_count = 0 & !running
       & (ring_test -> ring_idle)
       & (!ring_test -> pending_count = 0 & !frontier_can_step());
end;

rule "settled"
  quiet & settled()
==>
begin
end;

-- the frontier is undefined during the ring test, where it and the newest
-- tag keep the values checked on entry
invariant "frontier within a ring and one advance"
  synced & !ring_test -> frontier_distance() >= -(SLOTS + REORDER) & frontier_distance() <= 1;

invariant "pending queue bounded"
  pending_count <= QUEUE;

invariant "in-flight words never reach a window"
  forall i: 0..IN_FLIGHT - 1 do
    i < flight_count -> !held_by_window(flight[i].slot)
  end;

-- test writes in the real ring can overwrite a complete slot
invariant "complete slot holds only its own pulse's data"
  forall s: slot_t do
    synced & !ring_test & slot_state[s] = COMPLETE
    -> !isundefined(slot_data[s].tag) & slot_data[s].tag = implied_tag(s)
       & slot_data[s].words = WORDS
  end;
