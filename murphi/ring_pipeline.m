const
  SLOTS: 6;
  WINDOW: 4;
  REORDER: 2;
  TAGS: 16;
  BANKS: 6;
  WORDS: 2;
  -- three bins still give one kept and one advancing bank step per window
  BINS: 3;
  FIFO_DEPTH: 4;
  QUEUE: SLOTS - WINDOW + 1;
  MAX_WAIT: 2;

type
  slot_t: 0..SLOTS - 1;
  tag_t: 0..TAGS - 1;
  distance_t: -(TAGS / 2)..(TAGS / 2) - 1;
  word_t: 0..WORDS - 1;
  count_t: 0..WORDS;
  bank_t: 0..BANKS - 1;
  slot_state_t: enum { EMPTY, WRITING, COMPLETE, FAILED };
  demux_mode_t: enum { IDLE, DECIDING, KEEP, SKIP };
  beat_t: enum { NO_BEAT, HEADER, SAMPLES, TLAST };
  header_kind_t: 0..5;

  window_t: record
    first_slot: slot_t;
    first_tag: tag_t;
  end;

  word_entry_t: record
    slot: slot_t;
    tag: tag_t;
    word: word_t;
  end;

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
  read_bin: 0..BINS - 1;
  read_index: 0..WINDOW - 1;

  demux_mode: demux_mode_t;
  demux_tag: tag_t;
  demux_slot: slot_t;
  demux_next: count_t;
  demux_rest: boolean;

  align_valid: boolean;
  align_word: word_entry_t;
  fifo: array [0..FIFO_DEPTH - 1] of word_entry_t;
  fifo_count: 0..FIFO_DEPTH;
  head_wait: 0..MAX_WAIT;

  last_window_tag: tag_t;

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

function bank(s: slot_t; w: word_t): bank_t;
begin
  return (s + w) % BANKS;
end;

-- a late header is dropped like a duplicate, so only the duplicate is offered
function header_distance(kind: header_kind_t): distance_t;
begin
  switch kind
    case 0: return 1;
    case 1: return -1;
    case 2: return 0;
    case 3: return REORDER + 1;
    case 4: return -REORDER;
  else
    return REORDER + 2;
  end;
end;

function lock_span(s: slot_t): boolean;
var oldest: slot_t; youngest: slot_t; span: 0..2 * SLOTS;
begin
  if !running & pending_count = 0 then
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

function write_begun(s: slot_t): boolean;
begin
  if align_valid & align_word.slot = s then
    return true;
  end;
  for i: 0..FIFO_DEPTH - 1 do
    if i < fifo_count & fifo[i].slot = s then
      return true;
    end;
  end;
  return slot_state[s] = WRITING;
end;

function slot_full(s: slot_t; t: tag_t): boolean;
begin
  if isundefined(slot_data[s].tag) then
    return false;
  end;
  return slot_data[s].tag = t & slot_data[s].words = WORDS;
end;

function frontier_distance(): distance_t;
begin
  return distance(frontier, newest);
end;

function rotate_tag(t: tag_t; amount: tag_t): tag_t;
begin
  return (t - amount + TAGS) % TAGS;
end;

function rotate_slot(s: slot_t; amount: slot_t): slot_t;
begin
  return (s - amount + SLOTS) % SLOTS;
end;

procedure rotate_entry(var e: word_entry_t; amount_slot: slot_t; amount_tag: tag_t);
begin
  if !isundefined(e.slot) then
    e.slot := rotate_slot(e.slot, amount_slot);
    e.tag := rotate_tag(e.tag, amount_tag);
  end;
end;

procedure rotate_window(var w: window_t; amount_slot: slot_t; amount_tag: tag_t);
begin
  if !isundefined(w.first_slot) then
    w.first_slot := rotate_slot(w.first_slot, amount_slot);
    w.first_tag := rotate_tag(w.first_tag, amount_tag);
  end;
end;

-- Only tag and slot differences matter, and moving every slot by one moves
-- every bank by one, so each state is rotated to put the newest pulse at
-- tag 0 in slot 0.
procedure normalize();
var
  amount_slot: slot_t;
  amount_tag: tag_t;
  states: array [slot_t] of slot_state_t;
  data: array [slot_t] of slot_data_t;
begin
  amount_slot := newest_slot;
  if synced then
    amount_tag := newest;
  else
    amount_tag := 0;
  end;
  if amount_slot = 0 & amount_tag = 0 then
    return;
  end;

  for s: slot_t do
    states[s] := slot_state[s];
    if isundefined(slot_data[s].tag) then
      undefine data[s];
    else
      data[s].tag := rotate_tag(slot_data[s].tag, amount_tag);
      data[s].words := slot_data[s].words;
    end;
  end;
  for s: slot_t do
    slot_state[rotate_slot(s, amount_slot)] := states[s];
    if isundefined(data[s].tag) then
      undefine slot_data[rotate_slot(s, amount_slot)];
    else
      slot_data[rotate_slot(s, amount_slot)] := data[s];
    end;
  end;

  for i: 0..QUEUE - 1 do
    rotate_window(pending[i], amount_slot, amount_tag);
  end;
  rotate_window(running_window, amount_slot, amount_tag);
  for i: 0..FIFO_DEPTH - 1 do
    rotate_entry(fifo[i], amount_slot, amount_tag);
  end;
  rotate_entry(align_word, amount_slot, amount_tag);
  if !isundefined(demux_slot) then
    demux_slot := rotate_slot(demux_slot, amount_slot);
  end;
  if !isundefined(demux_tag) then
    demux_tag := rotate_tag(demux_tag, amount_tag);
  end;
  if synced then
    newest := 0;
    frontier := rotate_tag(frontier, amount_tag);
    if !isundefined(last_window_tag) then
      last_window_tag := rotate_tag(last_window_tag, amount_tag);
    end;
  end;
  newest_slot := 0;
end;

procedure tidy();
begin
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
  for i: 0..FIFO_DEPTH - 1 do
    if i >= fifo_count then
      undefine fifo[i];
    end;
  end;
  if fifo_count = 0 then
    head_wait := 0;
  end;
  if !align_valid then
    undefine align_word;
  end;
  if !running then
    undefine running_window;
    undefine read_bin;
    undefine read_index;
  end;
  if demux_mode = IDLE | demux_mode = SKIP then
    undefine demux_tag;
    undefine demux_slot;
    undefine demux_next;
    undefine demux_rest;
  end;
  if demux_mode = DECIDING then
    undefine demux_slot;
    undefine demux_next;
    undefine demux_rest;
  end;
  -- The last window's tag is dropped a whole ring behind, because one more
  -- advance of REORDER + 1 would take it past half the tag space, where it
  -- reads as ahead.
  if synced & !isundefined(last_window_tag) then
    if distance(last_window_tag, newest) <= -SLOTS then
      undefine last_window_tag;
    end;
  end;
  normalize();
end;

procedure open_window(last_slot: slot_t; last_tag: tag_t);
var w: window_t; s: slot_t;
begin
  w.first_slot := slot_plus(last_slot, 1 - WINDOW);
  w.first_tag := (last_tag + 1 - WINDOW + TAGS) % TAGS;
  for k: 0..WINDOW - 1 do
    s := slot_plus(w.first_slot, k);
    assert !write_begun(s) "window opened on a slot whose write has begun";
    assert slot_full(s, (w.first_tag + k) % TAGS) "window opened on data of another pulse";
  end;
  if !isundefined(last_window_tag) then
    assert distance(w.first_tag, last_window_tag) > 0 "windows out of tag order";
  end;
  last_window_tag := w.first_tag;
  assert pending_count < QUEUE "pending queue overflow";
  pending[pending_count] := w;
  pending_count := pending_count + 1;
end;

-- the run counts only tags whose slots the ring still holds
procedure frontier_step();
var d: distance_t; s: slot_t;
begin
  d := frontier_distance();
  if d <= -SLOTS then
    frontier := (newest - SLOTS + 1 + TAGS) % TAGS;
    run := 0;
  elsif d <= 0 then
    s := slot_plus(newest_slot, d);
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
      frontier := (frontier + 1) % TAGS;
    elsif slot_state[s] = FAILED | (slot_state[s] = EMPTY & d < -REORDER) then
      run := 0;
      frontier := (frontier + 1) % TAGS;
    end;
  end;
end;

procedure take_slot(s: slot_t);
begin
  if lock_span(s) then
    slot_state[s] := FAILED;
    demux_mode := SKIP;
  else
    slot_state[s] := WRITING;
    demux_mode := KEEP;
    demux_slot := s;
    demux_next := 0;
    demux_rest := false;
  end;
end;

procedure resynchronize(h: tag_t);
begin
  for s: slot_t do
    slot_state[s] := EMPTY;
  end;
  synced := true;
  newest := h;
  newest_slot := slot_plus(newest_slot, REORDER + 1);
  frontier := (h - REORDER + TAGS) % TAGS;
  run := 0;
  undefine last_window_tag;
  take_slot(newest_slot);
end;

procedure decide();
var d: distance_t; h: tag_t;
begin
  h := demux_tag;
  if !synced then
    resynchronize(h);
    return;
  end;

  d := distance(h, newest);
  if d > REORDER + 1 then
    resynchronize(h);
  elsif d = 0 | d < -REORDER then
    demux_mode := SKIP;
  elsif d > 0 then
    for k: 1..REORDER do
      if k < d then
        slot_state[slot_plus(newest_slot, k)] := EMPTY;
      end;
    end;
    newest := h;
    newest_slot := slot_plus(newest_slot, d);
    take_slot(newest_slot);
  elsif slot_state[slot_plus(newest_slot, d)] = EMPTY then
    take_slot(slot_plus(newest_slot, d));
  else
    demux_mode := SKIP;
  end;
end;

function beat_allowed(beat: beat_t; kind: header_kind_t): boolean;
begin
  if beat != HEADER & kind != 0 then
    return false;
  end;
  switch demux_mode
    case IDLE:
      return beat = NO_BEAT | (beat = HEADER & (synced | kind = 0));
    case DECIDING:
      return beat = NO_BEAT;
    case KEEP:
      if beat = SAMPLES then
        return demux_next < WORDS & !demux_rest;
      end;
      return beat != HEADER | synced;
    case SKIP:
      return beat != SAMPLES & (beat != HEADER | synced);
  end;
  return false;
end;

startstate
begin
  synced := false;
  newest_slot := 0;
  for s: slot_t do
    slot_state[s] := EMPTY;
  end;
  undefine newest;
  undefine frontier;
  undefine run;
  undefine last_window_tag;
  pending_count := 0;
  running := false;
  demux_mode := IDLE;
  align_valid := false;
  fifo_count := 0;
  head_wait := 0;
  tidy();
end;

ruleset beat: beat_t; kind: header_kind_t; advance: boolean do
  rule "cycle"
    beat_allowed(beat, kind)
  ==>
  var
    reading: boolean;
    read_bank: bank_t;
    last_read: boolean;
    head: word_entry_t;
    s: slot_t;
    t: tag_t;
  begin
    -- transform read, never delayed
    reading := false;
    last_read := false;
    if advance & !running & pending_count > 0 then
      running_window := pending[0];
      for i: 0..QUEUE - 2 do
        pending[i] := pending[i + 1];
      end;
      pending_count := pending_count - 1;
      undefine pending[pending_count];
      running := true;
      read_bin := 0;
      read_index := 0;
    end;
    if advance & running then
      reading := true;
      s := slot_plus(running_window.first_slot, read_index);
      t := (running_window.first_tag + read_index) % TAGS;
      read_bank := bank(s, read_bin / 2);
      assert slot_full(s, t) "transform read another pulse's data";
      if read_index = WINDOW - 1 then
        read_index := 0;
        if read_bin = BINS - 1 then
          last_read := true;
        else
          read_bin := read_bin + 1;
        end;
      else
        read_index := read_index + 1;
      end;
    end;

    -- frontier, then the header decision in the same cycle
    if synced then
      frontier_step();
    end;
    if demux_mode = DECIDING then
      decide();
    end;

    -- fifo head write
    if fifo_count > 0 then
      head := fifo[0];
      if !reading | bank(head.slot, head.word) != read_bank then
        assert !lock_span(head.slot) "locked slot written";
        if head.word = 0 then
          slot_data[head.slot].tag := head.tag;
          slot_data[head.slot].words := 1;
        elsif !isundefined(slot_data[head.slot].tag) then
          if slot_data[head.slot].tag = head.tag & slot_data[head.slot].words = head.word then
            slot_data[head.slot].words := head.word + 1;
          elsif slot_data[head.slot].words > head.word then
            slot_data[head.slot].words := head.word;
          end;
        end;
        if head.word = WORDS - 1 & slot_state[head.slot] = WRITING then
          slot_state[head.slot] := COMPLETE;
        end;
        for i: 0..FIFO_DEPTH - 2 do
          fifo[i] := fifo[i + 1];
        end;
        fifo_count := fifo_count - 1;
        head_wait := 0;
      else
        assert head_wait < MAX_WAIT "write waited more than two cycles";
        head_wait := head_wait + 1;
      end;
    end;

    -- window release after the last read
    if last_read then
      running := false;
    end;

    -- alignment into the write fifo
    if align_valid then
      assert fifo_count < FIFO_DEPTH "write fifo overflow";
      fifo[fifo_count] := align_word;
      fifo_count := fifo_count + 1;
      align_valid := false;
    end;

    -- echo input
    if demux_mode = KEEP & demux_rest then
      demux_rest := false;
    end;
    switch beat
      case HEADER:
        if demux_mode = KEEP & demux_next < WORDS & slot_state[demux_slot] = WRITING then
          slot_state[demux_slot] := FAILED;
        end;
        demux_mode := DECIDING;
        if synced then
          demux_tag := (newest + header_distance(kind) + TAGS) % TAGS;
        else
          demux_tag := 0;
        end;
      case SAMPLES:
        align_valid := true;
        align_word.slot := demux_slot;
        align_word.tag := demux_tag;
        align_word.word := demux_next;
        demux_next := demux_next + 1;
        demux_rest := true;
      case TLAST:
        if demux_mode = KEEP & demux_next < WORDS & slot_state[demux_slot] = WRITING then
          slot_state[demux_slot] := FAILED;
        end;
        demux_mode := IDLE;
    end;
    tidy();
  end;
end;

invariant "complete only after the last word is in its bank"
  forall s: slot_t do
    synced & slot_state[s] = COMPLETE -> slot_full(s, implied_tag(s))
  end;

invariant "frontier within a ring and one advance"
  synced -> frontier_distance() >= -(SLOTS + REORDER) & frontier_distance() <= 1;
