Ring protocol models
====================

The ring's protocol is checked in two Murphi models in ``murphi/``, run with
rumur by ``make model``. ``ring_messages.m`` models ``ring_ctrl`` at the level
of messages, with every event free to happen in any order that the echo input
and the write path allow. ``ring_pipeline.m`` models ``ring_ctrl``,
``echo_demux``, the alignment, the write FIFO of ``ring_router`` and
``xform_seq`` cycle by cycle. Both follow the rules of :doc:`specification` as
``ring_ctrl`` implements them. The earlier rules failed in six ways, which are
listed under Findings with the decision taken for each.

Every state is rotated to put the newest pulse at tag 0 in slot 0, because the
protocol only uses differences of tags and of slots. Only a header decision
can move the newest pulse, so the rotation is skipped after every other
event. In the pipeline model a rotation of the slots moves every bank by the
same amount, so bank conflicts are kept. Fields that carry no information in a state (slot data of empty and
failed slots outside a window, free queue entries, the demultiplexer's echo
when it is idle) are undefined. The message model also stores the run already
limited by the frontier distance, because ``ring_ctrl`` only uses the limited
value.

Sizes
-----

The sizes are the smallest at which windows overlap in the lock span, the slot
counter and the tag wrap within one window's lifetime, and a reordered echo
can meet a reused slot. They keep three relations of the real design. The
ring is no longer than two windows (96 < 2 x 64 + 1), so two pending windows
never leave a gap inside the lock span. Half the tag space is at least the
ring less one plus the largest advance (R + 1), so a frontier that lags by
almost a whole ring plus one advance is still seen as behind. The tag space
is not a multiple of the slot count.

.. list-table::
   :header-rows: 1

   * - quantity
     - real
     - ring_messages
     - ring_pipeline
   * - slots
     - 96
     - 6
     - 6
   * - window length (tags)
     - 64
     - 3
     - 4
   * - reorder distance R
     - 8
     - 2
     - 2
   * - tag space
     - 1,024
     - 16
     - 16
   * - words per slot
     - 64
     - 2
     - 2
   * - range bins per window
     - 128
     - none
     - 3
   * - banks
     - 6
     - none
     - 6
   * - pending queue
     - 33
     - 4
     - 3
   * - write FIFO
     - 4
     - 2 words in flight
     - 4
   * - kept words per cycle
     - 1 every 2 cycles
     - untimed
     - 1 every 2 cycles
   * - read latency
     - 4 cycles
     - untimed
     - not modelled

The pipeline model's window of 4 slots in 6 banks gives the same bank steps
as the real read stream at a range-bin boundary (3 when the word is kept and
4 when it advances). Bins 0 and 1 read word 0 and bin 2 reads word 1, so each
window makes one step of each kind.

Rules modelled
--------------

A resynchronizing header clears every slot and takes the slot R + 1 after the
newest slot (nine slots on in the real design). This holds for the first
header after core reset (the slot counter starts at 87, so the header takes
slot 0), for the first header after the ring test (the counter keeps its value
through the test), for the first header after a header gap and for a header
10 to 511 ahead. A header up to R + 1 ahead (9 in the real design) is
accepted and becomes the newest. The decision never waits,
so ``decision_valid`` follows ``header_valid`` by exactly one cycle. A
completion or truncation changes a slot only while the slot is in the writing
state.

The frontier follows ``ring_ctrl`` cycle by cycle. In a cycle in which the
frontier is 96 or more behind the newest tag, it jumps to the newest tag minus
95 with a run of zero and examines no slot. In every other cycle the run is
limited to ``95 - (newest - F)`` before it is used, so it counts only tags
whose slots the ring still holds. Because the frontier distance is taken from
registers, the jump comes in the cycle after the header that moved the newest
tag, before the next header can be decided. The frontier stops, and no window
starts, while ``CONTROL.RING_TEST`` is set.

Message model
-------------

``ring_messages.m`` contains the header decision table, the slot states with
the implied tag, the resynchronization, the locked drop, kept words in flight
from the demultiplexer to the ring, completion on the last word, truncation,
the frontier and run, the pending queue, the transform taking the oldest
window and releasing it after its last read, and the ring test (entry,
``RING_IDLE``, test writes to any slot, exit) and the header gap, which
clears every slot and makes the next header resynchronize. Each slot also
carries the tag and number of words that the ring holds for it, which the
checks compare with the implied tag. Test writes are checked against the
windows but change no slot data, because the exit clears every slot and no
window is read during the test. For the same reason the slot states, the
frontier and the run are undefined while ``CONTROL.RING_TEST`` is set, and
only the data of the running window's slots is kept. No header is accepted
and the frontier stops during the test, so the newest tag and the frontier
keep the values that were checked on entry, and the frontier check is made
outside the test only.

Headers arrive at any time while the demultiplexer is idle, with a tag from
R + 1 behind to R + 2 ahead, or with any tag after core reset, the ring test
and a header gap. Headers more than R + 1 behind are dropped exactly like the
one at R + 1. A header further ahead takes the same slot as the one at
R + 2. The words of one echo may still be in flight across ``CROSSINGS``
later header decisions (1 in the committed model). No header is decided while
a frontier jump is due. With more than one crossing the six slots can wrap.
Two moves of the newest slot after a late echo can reach that echo's slot,
while in the real ring the four decisions of an echo's tail move the newest
slot at most 44 slots past the echo's slot (8 for a late echo and 9 for each
decision). A header that would take or clear the slot of a word in flight by
wrapping round is therefore not offered.

The header gap expires long after the last header, so the model offers it
only when no frontier jump is due and no word in flight has crossed a header.
It is not offered during the ring test, because the exit clears the same
slots and no window opens before it.

The model checks that:

* a window opens only on slots that hold its own tags' full data, and that
  data is unchanged at its last read,
* a slot in the lock span is never written, and no word in flight targets a
  window's slot,
* windows open in tag order and the pending queue never overflows,
* the frontier lags the newest tag by at most a ring plus R (95 plus one
  advance of 9 in the real design),
* a complete slot holds only its own pulse's data, except during the ring
  test,
* the ring test never writes a slot of a window,
* once the inputs stop, the model settles. The write path and the
  demultiplexer are idle, every window is transformed and the frontier
  waits, or with the ring test set, ``RING_IDLE`` is set. Every internal
  rule makes progress, so a quiet state from which no rule can fire is
  reported as stuck unless it is settled. The inputs are stopped only in
  states where no internal rule can fire, because every state on the way to
  such a state is also reached with the inputs running. The guards of the
  internal rules are functions that the rules and this choice share.

Pipeline model
--------------

``ring_pipeline.m`` advances one clock cycle per step. The inputs of a cycle
are the echo beat (none, header, a beat with kept samples, tlast) and the
registered pipeline enable from ``beam_out``. A header is offered at distance
1, R + 1, 0, -1 and -R from the newest, or R + 2 (a resynchronization). A cycle
runs in this order:

#. the transform pops the oldest pending window if none is running and reads
   word ``r div 2`` of slot ``(s0 + k) mod 6`` in bank ``(s + w) mod 6``,
#. the frontier jumps or examines one slot,
#. a header in its decision cycle is decided, with any window opened in step
   2 already in the lock span,
#. the head of the write FIFO is written if its bank is not read in this
   cycle, and the slot completes on word 1 (63 in the real design),
#. the running window is released after its last read,
#. the alignment stage pushes its word into the FIFO,
#. the echo beat is taken. The demultiplexer takes no beat in the decision
   cycle, and a kept word leaves the alignment at most every second cycle.

The model checks that a write never waits more than two cycles, that the FIFO
never overflows, that a slot is complete only when its own pulse's last word
is in its bank, that no window opens on a slot with a write in the alignment,
in the FIFO or in progress, that a slot in the lock span is never written,
that every transform read finds the window's own data and that the frontier
lags the newest tag by at most a ring plus R. Reads are never delayed
because a read is issued in every cycle with the enable high.

Left out
--------

* The second read stream (two lanes, 32 cycles apart) and read port 1 are not
  modelled, because the built configuration has one lane and port 1 is used
  only after ``RING_IDLE``.
* The pipeline model has no ring test, no header gap, no late headers and no
  truncation other than by tlast or by the next header. The message model
  covers them.
* The alignment is one stage in the pipeline model, and the pipeline model
  decides a header in the cycle after the header beat. In the RTL the last
  word of an echo updates its slot about 9 cycles after the last data beat,
  and up to four header-only echoes can be decided in that time. The message
  model allows one, and two were checked in a longer run (see Results).
* The router's four-cycle read latency, the transform, ``beam_out`` and the
  register crossing are outside both models. The pipeline enable is a free
  input.
* Windows take 12 reads instead of 8,192 and echoes 6 cycles instead of 129,
  so the pipeline model meets locked drops far more often than the real design
  at 9 kHz.
* The pipeline model reads three range bins per window. The real stream makes
  127 bin steps per window, alternately kept and advancing, and the model
  makes one of each. A fourth bin would only repeat the kept step.
* The message model does not check the frontier distance while the ring test
  is set (Message model).
* From a header gap or the exit from the ring test to the next header, the
  message model stops the frontier. ``ring_ctrl`` keeps stepping it over the
  cleared slots, where it can only skip. A gap that left a slot valid is
  therefore not caught (Results).
* Liveness is checked only as settling after the inputs stop. Fairness
  between new headers and the transform is not checked.

Results
-------

Both models are run by ``make model`` with rumur v2025.02.02, two threads,
``--pack-state off`` and an initial state set of 384 MiB, compiled with
``cc -O2 -mcx16``. The run on the committed models gave:

.. code-block:: text

   ring_messages   5028996 states, 32043803 rules fired in 164s.
   ring_pipeline   4972560 states, 32012436 rules fired in 174s.

Neither model found an error.

With the header rules of DR-12 and DR-13 (a header R + 1 ahead accepted,
R + 2 the nearest far header, and the header gap) both models first ran past
the five-minute limit of ``make model``, which stopped them. An advance of
R + 1 moves the newest slot by half of the six-slot ring in one step, and the
larger advance accounts for most of the growth. A message model that offers
the header gap only with no window open still had 12,205,422 states. In the
message model the ring states were stored again with the ring test set and
again as quiet copies. The ring-test states that differ only in fields the
test never reads made up 2,292,640 states, and half of the rest were quiet
copies.

The models were brought back under the limit without removing any of the new
rules. Three of the changes leave the checked behaviour as it was:

* the rotation is skipped when the newest pulse has not moved, which leaves
  the state spaces unchanged and about halves the time per state,
* the message model undefines the slot states, the frontier and the run
  during the ring test, so the test no longer repeats every ring state,
* the message model stops the inputs only where no internal rule can fire.
  Before, every state also had a quiet copy.

The pipeline model also reads three range bins instead of four, which leaves
out part of the read stream (Left out).

.. list-table::
   :header-rows: 1

   * - model
     - version
     - states
     - rules fired
     - time
     - run
   * - ring_messages
     - before the new header rules
     - 5,480,236
     -
     - 206 s
     - ``make model``
   * - ring_messages
     - new header rules
     - 12,349,702
     - 63,425,643
     - 529 s
     - without the limit
   * - ring_messages
     - rotation skipped, ring test fields undefined
     - 10,057,062
     - 52,064,618
     - 474 s
     - without the limit, one thread
   * - ring_messages
     - and inputs stopped at rest
     - 5,028,996
     - 32,043,803
     - 164 s
     - ``make model``
   * - ring_pipeline
     - before the new header rules
     - 2,592,447
     -
     - 168 s
     - ``make model``
   * - ring_pipeline
     - new header rules
     - 6,616,495
     - 42,593,216
     - 448 s
     - without the limit
   * - ring_pipeline
     - rotation skipped, three range bins
     - 4,972,560
     - 32,012,436
     - 174 s
     - ``make model``

The first message model run with the new rules stopped with "windows out of
tag order". A window stayed pending while locked drops moved the newest tag
on by three at a time, and the first tag of the last window, 14 behind the
newest, read as 2 ahead in the 16-tag space. The model kept that tag until it
was more than a ring behind, and one advance of R + 1 from there passes half
the tag space. Both models now drop it at a whole ring behind. The RTL keeps
only the first slot of each window and no window tag, so the fault was in
the model alone.

Far headers at every distance take the same slot and differ only in how their
tag relates to the words in flight and the open windows. An earlier message
model that offered every far distance (R + 1 to 7 ahead, when R + 1 was the
first far distance) took 344 s, so only the nearest far distance, now R + 2,
is offered.

The following variants were run once to show that the models still catch the
faults they are meant for. They are not kept in ``murphi/``. The first seven
were run on earlier versions of the models, the first five of them with one
crossing and the resynchronization to the slot after the newest. The rest
were run on the committed models, built as by ``make model`` but run on one
thread.

.. list-table::
   :header-rows: 1

   * - variant
     - model
     - result
     - states
     - time
   * - resync to ``newest + d`` (core reset to the counter slot), no wait
     - ring_messages
     - window opened on data of another pulse
     - 1,240,089
     - 35 s
   * - resync to ``newest + d``, no wait, far header at R + 1
     - ring_pipeline
     - no error
     - 2,592,447
     - 197 s
   * - resync to ``newest + d``, no wait, far header at 6 (96 in real terms)
     - ring_pipeline
     - slot complete without its own last word
     - 390
     - 0.04 s
   * - completion and truncation applied in any slot state
     - ring_messages
     - window opened on data of another pulse
     - 117,617
     - 3 s
   * - completion and truncation applied in any slot state
     - ring_pipeline
     - slot complete without its own last word
     - 398
     - 0.02 s
   * - two crossings, resync to the slot after the newest
     - ring_messages
     - complete slot with another pulse's data
     - 3,860
     - 0.09 s
   * - two crossings
     - ring_messages
     - no error (over the five-minute limit)
     - 9,860,394
     - 388 s
   * - a header R + 2 ahead accepted as an advance
     - ring_messages
     - frontier more than a ring plus R behind
     - 153
     - 0.00 s
   * - a header R + 2 ahead accepted as an advance
     - ring_pipeline
     - slot complete without its own last word
     - 973
     - 0.04 s
   * - header gap that leaves the ring synchronized
     - ring_messages
     - complete slot with another pulse's data
     - 4,771
     - 0.16 s
   * - ``RING_IDLE`` raised only while unsynchronized
     - ring_messages
     - deadlock (a quiet state that is not settled)
     - 172
     - 0.00 s
   * - header gap that leaves the newest slot's state
     - ring_messages
     - no error
     - 5,037,889
     - 323 s

The header gap that leaves a slot valid passes because the next header
resynchronizes and clears every slot, and the model's frontier does not move
before it.

The variant with two crossings and the earlier slot rule fails through a far
header. An echo is received, a header R + 1 ahead resynchronizes and is
truncated, and a header one behind it takes the echo's slot before the echo's
last word is written. Before the new header rules, the message model with two
crossings and the current slot rule (``CROSSINGS`` set to 2) passed every
check in 388 s, which is over the limit. With the new header rules and the
cuts above it passes every check in 268 s (8,212,667 states, built as by
``make model``). That is too close to the limit, so the committed model keeps
one crossing.

The pipeline model with the old slot rule passes when the far header is
offered at R + 1, because it then resynchronizes to ``newest + 3``, which is
the slot of the current rule. Offered at a whole ring ahead, the old rule
fails at once.

Findings
--------

Each finding was a counterexample of a model run with the earlier rules. The
sequences are given in real terms.

**1. A completion in flight crosses a resynchronization.** An echo with tag
``t`` is accepted into slot ``s`` and received completely. Its last words are
still in the alignment and the FIFO when the next header, tag ``t + 96``, is
decided in the following cycle. The header is 96 ahead, so it
resynchronizes, clears every slot and takes slot ``(s + 96) mod 96 = s`` in
the writing state. The old echo's word 63 then reaches its bank and
``write_done`` for slot ``s`` marks the new pulse complete. If the new echo
is truncated, the truncation finds the slot complete, and the frontier
counts tag ``t + 96`` with the data of tag ``t``. With a different resync
distance the old completion lands on a slot that the resynchronization left
empty, which no state expects.

Decision: a resynchronizing header takes the slot after the newest slot,
``(newest slot + 1) mod 96``, and does not wait. That slot holds the oldest
tag of the ring and never an echo whose writes are in flight. ``ring_ctrl``
ignores ``write_done`` and ``echo_truncated`` for a slot that is not in the
writing state, so a completion for a slot that the resynchronization cleared
has no effect. Finding 6 moved the resynchronization slot further on.

**2. The ring test is cleared while an accepted echo is received.**
``CONTROL.RING_TEST`` is set while an accepted echo is being received, so the
echo is still written, and is cleared before ``RING_IDLE`` rises. Clearing
invalidates every slot, and the echo's truncation or completion then arrives
for an empty slot.

Decision: the rules of finding 1 cover this case. The completion is ignored,
the slot stays empty and the next header resynchronizes.

**3. A window opens after the ring test starts.** An echo accepted before
``CONTROL.RING_TEST`` was set completes after the pending windows were
discarded, and the frontier opens a window on it. The transform only finishes
the window that is running, so the new window stays pending, the ring test
writes its slots, and after the exit it would be transformed with test
patterns.

Decision: the frontier does not examine slots while ``CONTROL.RING_TEST`` is
set, and ``xform_seq`` starts no window while it is set. The frontier is set
again by the resynchronization after the exit.

**4. The frontier falls a whole ring behind the newest tag.** The frontier
examines one slot per cycle, and a header-only echo that is accepted 8 ahead
takes two cycles. About 16 such echoes in a row move the newest tag 96 past
``F``. ``slot(F)`` is then the slot of tag ``F + 96``, and if that pulse is
complete or writing, ``F`` is counted complete. After about 86 such echoes
``F`` lies more than 512 behind, is taken as ahead of the newest and waits
until the tags wrap, so no window opens for about 500 pulses.

**5. The run holds tags whose slots were reused.** ``run`` counts the complete
tags ``F - run .. F - 1``, but a header that moves the newest tag 96 or more
past the first of them passes that slot to a new pulse without touching
``run``. The window that opens when ``F`` completes then holds a slot with
the new pulse's write in progress (pipeline model) or its data (message
model). The same-cycle rule of the lock span does not help, because the slot
was passed on before the window opened. In the real design this needs the
newest tag 33 or more past ``F`` when the window opens.

Decision for 4 and 5: in every cycle in which ``F`` is 96 or more behind the
newest tag, ``ring_ctrl`` moves ``F`` to ``newest - 95`` with a run of zero
instead of examining a slot. In every other cycle it limits the run to
``95 - (newest - F)`` before using it. Every counted tag then still owns its
slot, and ``F`` never lags by more than 95 plus one advance of 9.

**6. A completion in flight reaches a slot taken after a resynchronization.**
An echo with tag ``t`` is accepted into slot ``s`` and received. Before its
word 63 is written, the next header resynchronizes to tag ``h`` in slot
``s + 1``, either because it is far ahead or because ``CONTROL.RING_TEST`` was
set and cleared. A header ``h - 1`` follows, finds slot ``s`` empty and takes
it in the writing state. The old echo's ``write_done`` for slot ``s`` then
marks the new pulse complete. If the echo of ``h - 1`` carries kept samples
and is truncated, the truncation is ignored and the slot stays complete with
words of both pulses. In the RTL the resynchronizing header can be decided two
cycles after the last data beat and the header ``h - 1`` two cycles later,
while the old completion reaches ``ring_ctrl`` about 9 cycles after the last
data beat. Headers up to 8 behind ``h`` reach slots ``s - 7`` to ``s``.

Decision: a resynchronizing header takes the slot nine after the newest slot,
``(newest slot + 9) mod 96``, and the slot counter resets to 87, so the first
header after core reset still takes slot 0. Headers up to 8 behind ``h`` then
take the eight oldest slots of the ring, which hold no echo in flight.

The fault could not reach the ports under the earlier rule either. Tags before
``h - 8`` are dropped as late after the resynchronization, and the frontier
restarts at ``h - 8`` with a run of zero, so a window that holds one of
``h - 8 .. h - 1`` also holds ``h``. No echo in flight targets the slot of
``h``, so ``h`` is complete only after its own kept echo of at least 130
cycles, and a header decided after that echo finds every older completion
landed. If ``h`` is truncated instead, it ends every run through it, and the
corrupted slot is never read. The fault therefore changes slot states inside
``ring_ctrl`` but no window, and a bench run that checks only the ports cannot
show it.

Decisions on open points
------------------------

* A window that opens in the decision cycle is in the lock span for that
  decision, as specified. This rule alone does not protect a reused slot
  (finding 5).
* A late header is dropped like a duplicate, so the models offer only the
  nearest late distance (message model) or none (pipeline model).
