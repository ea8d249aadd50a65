import heapq
from dataclasses import dataclass, field

from .align import align_echo
from .fft import fft64
from .output import bin_beats
from .ring import ACCEPTED, LOCKED, PENDING_MAX, SPAN, RingControl, span_contains
from .stream import KEPT, EchoDemux, unpack_header
from .window import apply_window

# cycle estimates, used only to decide which headers meet a locked slot
ALIGN_LATENCY = 8
START_LATENCY = 2
READS = 128 * SPAN
FILL = 150
DRAIN = 192
RESET_CYCLES = 16
HALT_DELAY = 32

# a decision is timing-dependent if moving a window opening by OPEN_MARGIN cycles
# or a start or last read by RELEASE_MARGIN cycles would change its outcome
OPEN_MARGIN = 100
RELEASE_MARGIN = 300

# a header that follows the previous one by this many cycles finds every slot
# invalidated, because a tag 512 or more ahead reads as behind
GAP_CYCLES = 256 * 11111

NEVER = 1 << 62

COUNTERS = ('accepted', 'dropped', 'locked', 'resyncs', 'opened', 'truncated')


@dataclass
class DecisionRecord:
    time: int
    epoch: int
    tag: int
    outcome: str
    slot: int
    resync: bool
    echo: object
    sensitive: bool = False

    @property
    def would_truncate(self):
        return self.echo.index - self.echo.header.offset < KEPT


@dataclass
class Result:
    windows: list
    decisions: list
    counters: dict
    resets: list = field(default_factory=list)
    toggles: list = field(default_factory=list)

    @property
    def delivered(self):
        return [window for window in self.windows if window.fate == 'done']

    @property
    def sensitive(self):
        return [decision for decision in self.decisions if decision.sensitive]


def new_counters():
    return dict.fromkeys(COUNTERS + ('discarded', 'done'), 0)


class Processor:
    def __init__(self, lock=True, output_stall=0, release_margin=RELEASE_MARGIN):
        self.ring = RingControl(lock)
        self.release_margin = release_margin
        self.lock = lock
        self.output_stall = output_stall
        self.demux = EchoDemux()
        self.windows = []
        self.decisions = []
        self.resets = []
        self.toggles = []
        self.counters = new_counters()
        self.epoch = 0
        self.completions = []
        self.sequence = 0
        self.frontier_time = 0
        self.frontier_awake = False
        self.xform_free = 0
        self.halts = []
        self.output_halt = None
        self.ring_test = False
        self.last_header = None

    # transform timing

    def read_end(self, start):
        time = start
        remaining = READS
        for halt_start, halt_end in self.halts:
            if halt_end <= time:
                continue
            if halt_start >= time + remaining:
                break
            remaining -= max(0, halt_start - time)
            time = halt_end
        return time + remaining - 1

    def next_xform_event(self):
        if not self.ring.windows:
            return NEVER
        head = self.ring.windows[0]
        if head.start is None:
            return max(head.open_time + START_LATENCY, self.xform_free)
        return head.last_read + 1

    def xform_event(self, time):
        head = self.ring.windows[0]
        if head.start is None:
            head.start = time
            if self.output_stall and self.output_halt is None:
                first_valid = time + FILL
                self.output_halt = (first_valid, first_valid + self.output_stall)
                self.halts.append((first_valid + HALT_DELAY, first_valid + self.output_stall))
            head.last_read = self.read_end(time)
            return

        self.ring.windows.popleft()
        head.release = time
        head.done = head.last_read + FILL + 10
        if self.output_halt and head.done > self.output_halt[0] and head.last_read < self.output_halt[1]:
            head.done = max(head.done, self.output_halt[1] + FILL)
        head.fate = 'done'
        self.counters['done'] += 1
        following = self.ring.windows[0] if self.ring.windows else None
        if following and following.open_time + START_LATENCY <= time:
            self.xform_free = time
        else:
            self.xform_free = head.last_read + DRAIN

    # frontier

    def wake(self, time):
        self.frontier_awake = True
        self.frontier_time = max(self.frontier_time, time + 1)

    def frontier_step(self, time):
        if self.ring_test:
            self.frontier_awake = False
            return
        window, moved = self.ring.step_frontier()
        if not moved:
            self.frontier_awake = False
            return
        self.frontier_time = time + 1
        if window is None:
            return
        window.open_time = time
        window.epoch = self.epoch
        self.windows.append(window)
        self.counters['opened'] += 1
        if self.ring_test:
            window.fate = 'discarded'
            window.release = time
            return
        self.ring.windows.append(window)
        if self.lock:
            pending = sum(1 for queued in self.ring.windows if queued.start is None)
            assert pending <= PENDING_MAX, 'pending queue overflow'

    # header gap

    def gap_end(self):
        if self.last_header is None or self.ring.needs_resync:
            return NEVER
        return self.last_header + GAP_CYCLES

    def advance(self, limit):
        while True:
            completion = self.completions[0][0] if self.completions else NEVER
            xform = self.next_xform_event()
            frontier = self.frontier_time if self.frontier_awake else NEVER
            gap = self.gap_end()
            time = min(completion, xform, frontier, gap)
            if time > limit or time == NEVER:
                return
            if time == completion:
                _, _, echo = heapq.heappop(self.completions)
                if self.ring.finish(echo, True):
                    echo.complete = True
                    self.wake(time)
            elif time == xform:
                self.xform_event(time)
            elif time == frontier:
                self.frontier_step(time)
            else:
                self.ring.invalidate()

    # echo input

    def end_echo(self, time):
        echo = self.demux.finish()
        if echo is None or not echo.kept or len(echo.samples) == KEPT:
            return
        self.advance(time)
        self.ring.finish(echo, False)
        self.counters['truncated'] += 1
        self.wake(time)

    def header_beat(self, beat, time):
        self.end_echo(time)
        header = unpack_header(beat.tdata)
        if self.ring_test:
            self.counters['discarded'] += 1
            self.demux.start(header, False)
            return 0

        decide_time = time + 1
        self.advance(decide_time)
        echo = self.demux.start(header, False)
        decision = self.ring.decide(header.tag, echo)
        self.last_header = decide_time
        echo.kept = decision.outcome == ACCEPTED
        echo.slot = decision.slot
        self.decisions.append(DecisionRecord(decide_time, self.epoch, header.tag, decision.outcome,
                                             decision.slot, decision.resync, echo))
        if decision.resync:
            self.counters['resyncs'] += 1
        if decision.outcome == ACCEPTED:
            self.counters['accepted'] += 1
        else:
            self.counters['dropped'] += 1
            if decision.outcome == LOCKED:
                self.counters['locked'] += 1
        self.wake(decide_time)
        return 1

    def data_beat(self, beat, time):
        echo = self.demux.echo
        kept = self.demux.data(beat.tdata)
        if kept and len(echo.samples) == KEPT and kept[-1] == KEPT - 1:
            last_sample = time + len(kept) - 1
            heapq.heappush(self.completions, (last_sample + ALIGN_LATENCY, self.sequence, echo))
            self.sequence += 1
        return 1 if len(kept) == 2 else 0

    # control events

    def core_reset(self, time):
        self.advance(time)
        self.resets.append(time)
        for window in self.windows:
            if window.fate == 'done' and window.done > time:
                window.fate = 'cut'
        for window in self.ring.windows:
            window.fate = 'cut' if window.start is not None else 'lost'
            window.release = time
        self.ring.clear()
        self.demux.finish()
        self.completions = []
        self.frontier_awake = False
        self.frontier_time = time + RESET_CYCLES
        self.xform_free = time + RESET_CYCLES
        self.halts = []
        self.output_halt = None
        self.counters = new_counters()
        self.epoch += 1

    def toggle_ring_test(self, time):
        self.advance(time)
        self.toggles.append(time)
        self.ring_test = not self.ring_test
        if self.ring_test:
            for window in list(self.ring.windows):
                if window.start is None:
                    window.fate = 'discarded'
                    window.release = time
                    self.ring.windows.remove(window)
        else:
            self.ring.invalidate()

    def run(self, beats):
        previous = -1
        ready = 0
        for beat in beats:
            present = previous + 1 + beat.idle
            if beat.flags & 4:
                self.core_reset(present)
                ready = present + RESET_CYCLES
            if beat.flags & 8:
                self.toggle_ring_test(present)
            accept = max(present, ready)
            if beat.header:
                stall = self.header_beat(beat, accept)
            elif self.demux.echo is not None:
                stall = self.data_beat(beat, accept)
            else:
                stall = 0
            if beat.last and not beat.header:
                self.end_echo(accept + stall)
            elif beat.last:
                self.end_echo(accept + 1)
            ready = accept + 1 + stall
            previous = accept
        self.advance(NEVER - 1)
        self.mark_sensitive()
        return Result(self.windows, self.decisions, dict(self.counters), self.resets, self.toggles)

    # timing sensitivity of locked drops

    def mark_sensitive(self):
        for decision in self.decisions:
            if decision.outcome not in (ACCEPTED, LOCKED):
                continue
            time = decision.time
            possible = []
            certain = []
            for window in self.windows:
                if window.epoch != decision.epoch or window.release is None:
                    continue
                if window.release <= window.open_time:
                    continue
                if window.open_time - OPEN_MARGIN <= time < window.release + self.release_margin:
                    possible.append(window)
                if window.open_time + OPEN_MARGIN <= time < window.release - self.release_margin:
                    certain.append(window)
            widest = bool(possible) and span_contains(possible[0].first_slot, possible[-1].first_slot,
                                                      decision.slot)
            narrowest = bool(certain) and span_contains(certain[0].first_slot, certain[-1].first_slot,
                                                        decision.slot)
            decision.sensitive = widest != narrowest


def window_beats(window):
    for echo in window.echoes:
        if echo.aligned is None:
            echo.aligned = align_echo(echo.samples, echo.header.delay, echo.header.phase)
    beats = []
    for range_bin in range(KEPT):
        points = [apply_window(echo.aligned[range_bin], k) for k, echo in enumerate(window.echoes)]
        beats.extend(bin_beats(range_bin, fft64(points)))
    return beats
