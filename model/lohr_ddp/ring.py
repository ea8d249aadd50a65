from collections import deque
from dataclasses import dataclass

SLOTS = 96
TAGS = 1024
WORDS = 64
BANKS = 6
SPAN = 64
REORDER = 8
AHEAD = REORDER + 1
PENDING_MAX = 33
RESYNC_STEP = REORDER + 1

EMPTY = 'empty'
WRITING = 'writing'
COMPLETE = 'complete'
FAILED = 'failed'

ACCEPTED = 'accepted'
DUPLICATE = 'duplicate'
LATE = 'late'
LOCKED = 'locked'


def bank_of(slot, word):
    return (slot + word) % BANKS


def row_of(slot, word):
    return WORDS * (slot // BANKS) + word


def distance(tag, reference):
    d = (tag - reference) % TAGS
    return d - TAGS if d >= TAGS // 2 else d


@dataclass
class Decision:
    tag: int
    outcome: str
    slot: int = None
    resync: bool = False


@dataclass
class Window:
    first_tag: int
    last_tag: int
    first_slot: int
    echoes: list
    open_time: int = None
    start: int = None
    last_read: int = None
    release: int = None
    done: int = None
    fate: str = None
    epoch: int = 0


def span_contains(oldest, newest, slot):
    length = min((newest - oldest) % SLOTS + SPAN, SLOTS)
    return (slot - oldest) % SLOTS < length


class RingControl:
    def __init__(self, lock=True):
        self.lock = lock
        self.clear()

    def clear(self):
        self.state = [EMPTY] * SLOTS
        self.owner = [None] * SLOTS
        self.newest_tag = 0
        self.newest_slot = SLOTS - RESYNC_STEP
        self.needs_resync = True
        self.frontier = 0
        self.run = 0
        self.windows = deque()

    def invalidate(self):
        self.state = [EMPTY] * SLOTS
        self.owner = [None] * SLOTS
        self.needs_resync = True

    def slot_of(self, tag):
        return (self.newest_slot + distance(tag, self.newest_tag)) % SLOTS

    def locked(self, slot):
        if not self.windows:
            return False
        return span_contains(self.windows[0].first_slot, self.windows[-1].first_slot, slot)

    # nine slots on, neither the header nor any of the eight behind it can
    # land on a slot whose writes are still in flight
    def resynchronize(self, tag):
        self.newest_slot = (self.newest_slot + RESYNC_STEP) % SLOTS
        self.newest_tag = tag
        self.state = [EMPTY] * SLOTS
        self.owner = [None] * SLOTS
        self.frontier = (tag - REORDER) % TAGS
        self.run = 0
        self.needs_resync = False

    def decide(self, tag, echo=None):
        d = distance(tag, self.newest_tag)
        # an echo may come eight places early, which puts it nine ahead
        resync = self.needs_resync or d > AHEAD
        if resync:
            self.resynchronize(tag)
        elif d == 0 or d < -REORDER:
            return Decision(tag, DUPLICATE if d == 0 else LATE)
        elif d > 0:
            for step in range(1, d):
                skipped = (self.newest_slot + step) % SLOTS
                self.state[skipped] = EMPTY
                self.owner[skipped] = None
            self.newest_slot = (self.newest_slot + d) % SLOTS
            self.newest_tag = tag
        elif self.state[self.slot_of(tag)] != EMPTY:
            return Decision(tag, DUPLICATE)

        slot = self.slot_of(tag)
        if self.lock and self.locked(slot):
            self.state[slot] = FAILED
            self.owner[slot] = None
            return Decision(tag, LOCKED, slot, resync)
        self.state[slot] = WRITING
        self.owner[slot] = echo
        return Decision(tag, ACCEPTED, slot, resync)

    # the last write of an echo can land after a resync has cleared its slot,
    # so only the echo that still owns a writing slot may change it
    def finish(self, echo, complete):
        slot = echo.slot
        if self.owner[slot] is echo and self.state[slot] == WRITING:
            self.state[slot] = COMPLETE if complete else FAILED
            return True
        return False

    def step_frontier(self):
        if self.needs_resync:
            return None, False
        d = distance(self.frontier, self.newest_tag)
        if d > 0:
            return None, False
        # a frontier a whole ring behind jumps to the oldest tag the ring holds
        if d <= -SLOTS:
            self.frontier = (self.newest_tag - (SLOTS - 1)) % TAGS
            self.run = 0
            return None, True
        slot = (self.newest_slot + d) % SLOTS
        state = self.state[slot]
        window = None
        if state == COMPLETE:
            # the run only counts tags that the ring still holds
            self.run = min(self.run, SLOTS - 1 + d, SPAN - 1) + 1
            if self.run == SPAN:
                first_slot = (slot - SPAN + 1) % SLOTS
                echoes = [self.owner[(first_slot + k) % SLOTS] for k in range(SPAN)]
                first_tag = (self.frontier - SPAN + 1) % TAGS
                for k, echo in enumerate(echoes):
                    assert echo.header.tag == (first_tag + k) % TAGS
                window = Window(first_tag, self.frontier, first_slot, echoes)
        elif state == FAILED or (state == EMPTY and d < -REORDER):
            self.run = 0
        else:
            return None, False
        self.frontier = (self.frontier + 1) % TAGS
        return window, True
