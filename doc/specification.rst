Lohr-DDP specification
======================

Lohr-DDP is the delay-Doppler azimuth processor of the radar-altimeter ASIC. It
takes range-tracked echoes from the digitizer interface, aligns each echo in
delay and phase, keeps the last 96 echoes in a ring of six single-port SRAMs,
and for every new echo transforms the newest 64 echoes along slow time into 128
range bins of 64 Doppler beams. The block is one flat hard macro on IHP SG13G2,
closed at 100 MHz on core_clk. The ports and registers are specified in
:doc:`interface`, and the chip's obligations in :doc:`integration`.

The Hamming window and the radix-4 butterfly arithmetic follow *Design and
Implementation of FMCW Radar Signal Processor for Drone Altitude Measurement*
(Sections II and III.3). Its clutter, scaling and CFAR stages are not part of
this block. The bit-exact Python model in ``model/`` fixes every width and
rounding point given below, and the testbench checks the RTL against it.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - echo demultiplexer
     - ``echo_demux``
     - parses the header, asks ``ring_ctrl`` for a slot, keeps samples
       [offset, offset + 128) and drops guard and overlap samples
   * - delay and phase alignment
     - ``phase_align``
     - phase accumulator, quarter-wave sine table, complex multiply, round half
       to even, saturation to 16 bits, pairing of samples into ring words
   * - ring control
     - ``ring_ctrl``
     - slot states, newest tag, header decision, header gap timer,
       window-open rule, lock span, pending-window queue, ring test
       sequencing, event counts
   * - corner-turn router
     - ``ring_router``
     - write FIFO, bank mapping, two read ports and one write port per cycle,
       6:1 read select, four cycles of read latency
   * - bank slice (six)
     - ``bank_slice``
     - SRAM wrapper with input registers, read-data register and BIST tie-offs
   * - read sequencer
     - ``xform_seq``
     - ring reads for the oldest pending window, range bin by range bin, and
       drain frames
   * - window
     - ``hamming_window``
     - Q0.16 coefficient by slow-time index, multiply, round half to even
   * - transform
     - ``fft64_r4``
     - radix-4 single-path delay feedback, three stages, twiddles after stages
       one and two, digit-reversal reorder
   * - beam output
     - ``beam_out``
     - output buffer, two beams per beat, tlast and tuser, pipeline enable
   * - registers
     - ``csr``, ``csr_core``
     - AXI4-Lite slave on cfg_clk, and the core_clk side of the register
       crossing (counters, ring access, ring test status)

Shared wrappers are ``clock_gate`` (sg13g2_slgcp_1), ``reset_sync`` (two-stage
reset synchronizer with a synchronous copy and test bypass) and ``bank_slice``
(the SRAM).

The top parameter ``LANES`` selects the number of transform lanes. The first
synthesis of one lane gave 60,454 logic cells, counted as the sign-off size
check counts them (buffers and ties aside), against the planned 31,500 (run
002 in ``runs/``). The window and transform alone take 35,142 of them, so a
second lane would bring the block to about 95,000 cells. One lane is nearest
to the planned size, and ``LANES = 1`` is the built configuration. The planned
size is corrected to about 60,000 cells. A value of 2 stops elaboration with
an error, because the second lane's read port, sequencer offset and output
interleave are not implemented.

.. list-table:: Logic cells of the first synthesis (run 002)
   :header-rows: 1

   * - unit
     - logic cells
   * - ``fft64_r4``
     - 31,382
   * - ``phase_align``
     - 10,096
   * - ``ring_ctrl``
     - 4,392
   * - ``ring_router`` with six ``bank_slice``
     - 3,864
   * - ``hamming_window``
     - 3,760
   * - ``beam_out``
     - 3,472
   * - ``csr_core``
     - 1,704
   * - ``csr``
     - 833
   * - ``echo_demux``
     - 534
   * - ``xform_seq``
     - 405
   * - reset synchronizers
     - 12
   * - total
     - 60,454

The plan counted a 16x16 multiplier at about 930 cells. Mapped with the
area script at the slow corner, one takes about 1,650, and the twiddle
multipliers are 20 and 21 bits by 16 and 17. The radix-4 butterflies and the
reorder buffer's 64-way read add the rest.

Echo input
----------

The echo input is an AXI4-Stream slave with a 64-bit beat. A receive window is
one header beat (``s_axis_echo_tuser`` high) followed by data beats, and its
last beat carries ``s_axis_echo_tlast``. Data beat ``j`` (counted from 0 after
the header) carries stream samples ``2j`` in bits 31:0 and ``2j + 1`` in bits
63:32. Each sample holds I in its low 16 bits and Q in its high 16 bits, both
two's complement.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - pulse tag
   * - 21:10
     - start offset, in samples (0 to 4095)
   * - 45:22
     - delay word, unsigned, 24 bits
   * - 61:46
     - phase word, unsigned, 16 bits
   * - 63:62
     - reserved, ignored

The demultiplexer keeps stream samples ``offset`` to ``offset + 127`` and
numbers them 0 to 127 (the kept index ``n``). All other samples are guard or
overlap samples and are dropped. A header beat that arrives before the
previous window's tlast ends that window. A data beat outside a window (no
header since the last tlast) is dropped. A window that ends, at tlast or at
the next header, before 128 samples were kept is truncated. Its slot is
marked failed and the event is counted.

The header's tag is registered and passed to ``ring_ctrl``, which returns its
decision one cycle later. ``echo_demux`` waits for the decision, so the
decision may take more cycles without a change to the demultiplexer. Only an accepted echo sends kept samples to the alignment. A dropped
or discarded echo is consumed at one beat per cycle.

``s_axis_echo_tready`` is low while ``core_rst_n`` is asserted and until one
cycle after the reset synchronizer releases the core domain. It is also low in the two cycles after
a header beat, until the decision is back (one cycle after a header that the
ring test discards), and in the cycle after a beat that
holds two kept samples, because the alignment takes one sample per cycle. A beat that
holds no kept sample is accepted in every cycle. A kept echo therefore takes
at least 130 cycles and a pulse period is 11,111 cycles at 9 kHz.

Delay and phase alignment
-------------------------

For kept sample ``n`` of an echo with delay word ``D`` and phase word ``P``:

.. code-block:: none

   acc(0)     = 0
   acc(n + 1) = (acc(n) + D) mod 2^24
   phase(n)   = (acc(n) + P * 256) mod 2^24
   p          = phase(n) >> 14                  (10 bits)

The sine table holds ``T[i] = round(32767 * sin(pi * i / 512))`` for
``i = 0 .. 256``, so ``T[256] = 32767``. With quadrant ``q = p >> 8`` and index
``i = p mod 256``:

.. code-block:: none

   sinq(p) = T[i]        (q = 0)
           = T[256 - i]  (q = 1)
           = -T[i]       (q = 2)
           = -T[256 - i] (q = 3)
   s = sinq(p)
   c = sinq((p + 256) mod 1024)

The sample ``x = I + jQ`` is rotated by ``exp(-j phi)``:

.. code-block:: none

   yI = sat16(rhe(I * c + Q * s, 15))
   yQ = sat16(rhe(Q * c - I * s, 15))

``rhe(v, k)`` divides the integer ``v`` by ``2^k`` and rounds to the nearest
integer, with ties to the even integer. ``sat16`` clamps to -32768 .. 32767.
The four products are computed in one pipeline stage, and the sums, rounding
and saturation in the next. Each stage is clocked by its own valid bit.

Kept samples ``2w`` and ``2w + 1`` form ring word ``w`` (0 to 63) with the even
sample in bits 31:0 and the odd sample in bits 63:32, I in the low half of each.

Ring
----

Map
~~~

The ring holds 96 slots of 64 words. Word ``w`` of slot ``s`` lives in bank
``(s + w) mod 6`` at row ``64 * (s div 6) + w``. For one bank, ``s div 6``
takes the values 0 to 15 and ``w`` the values 0 to 63. For a fixed bank, block
``s div 6`` and word ``w``, exactly one of the six slots of the block satisfies
``(s + w) mod 6 = bank``, so each of the bank's 1,024 rows is used by exactly
one (slot, word) pair.

Slots and tags
~~~~~~~~~~~~~~

Pulses are tracked by their 10-bit tags, with all tag arithmetic modulo 1,024.
``ring_ctrl`` holds the newest accepted tag and its slot (a counter modulo 96).
A header whose tag lies ``d`` pulses from the newest, with ``d`` taken in
-512 .. 511, belongs to slot ``(newest slot + d) mod 96``.

Each slot holds one of four states: empty, writing, complete and failed. The
tag of a slot is implied by its distance from the newest slot, because a slot
is cleared to empty as soon as the newest tag moves past it by 96 or more
(when the newest tag advances by ``d``, the ``d - 1`` slots it skips are
cleared, and the new header's slot is assigned). A resynchronization clears
every slot.

Header decision
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - header tag
     - decision
   * - first header after core reset, after the ring test or after a
       header gap (below)
     - resynchronization
   * - ``d = 0`` (the newest again)
     - dropped as a duplicate
   * - ``d`` = 1 to 9 ahead
     - accepted, becomes the newest
   * - ``d`` = 1 to 8 behind, slot empty
     - accepted
   * - ``d`` = 1 to 8 behind, slot not empty
     - dropped as a duplicate
   * - ``d`` = 9 to 512 behind
     - dropped as late
   * - ``d`` = 10 to 511 ahead
     - resynchronization

An echo arrives at most eight pulses behind the newest tag that has arrived
before it. An echo eight places early is nine ahead of the newest tag when
every earlier echo has arrived, and it is accepted like any other advance. The eight pulses that it skips stay within 8
of the newest, so the frontier waits for their echoes (window-open rule below).

A resynchronization clears every slot, makes the header's tag the newest,
places it nine slots after the newest slot (slot 0 for the first header after
a core reset, ring test or not), sets the window frontier (below) to
``tag - 8`` with a run length of zero, and is counted. The last echo before a resynchronization can still have words and
its completion in the alignment and the write FIFO. Nine slots on, neither
the resynchronizing header nor a header up to eight behind it can land on
that echo's slot, which a late completion would otherwise mark complete. Windows that are already open are not affected. The header is then
treated as accepted.

An accepted header whose slot lies in the lock span is still dropped. Its slot
passes to the new pulse in the failed state, which invalidates the old echo, and
the drop is counted as a locked drop. An accepted header whose slot is free goes
to the writing state, and ``echo_demux`` sends its kept samples.

The decision is taken once, at the header. A window that opens in the same
cycle as a header decision is already part of the lock span for that decision.

Header gap
~~~~~~~~~~

Tags are 10 bits wide. After a gap of 512 pulses or more, the first new tag
can read as 9 to 512 behind, and it would be dropped as late while the ring
still holds complete echoes from before the gap. ``ring_ctrl`` therefore
counts core_clk cycles from the decision cycle of each header. When 2,844,416
cycles (256 pulse periods of 11,111 cycles) pass without a header, every slot
is invalidated and the next header resynchronizes, whatever its tag. A header
decided exactly that many cycles after the previous one resynchronizes, and
one decided a cycle sooner follows the table above. The count is held at zero
while a resynchronization is due anyway, after a core reset or the ring test.

At 9 kHz a gap that folds the tag lasts close to 512 pulse periods, and
headers in operation come a pulse period apart. The threshold lies well
between the two. An echo still being received when the count expires is
written to a slot that is now empty, and its completion is ignored.

Completion
~~~~~~~~~~

A slot becomes complete when the router has written word 63 of its echo into
its bank. A truncated echo leaves its slot failed. Both events change a slot
only while it is in the writing state, because the last write of an echo can
land after a resynchronization has cleared its slot. A resynchronizing header
accepted up to seven cycles after the last kept beat of the echo before it
(eight when that beat holds two kept samples) clears that echo's slot before
the echo completes, so no window opens from that echo.

Window-open rule
~~~~~~~~~~~~~~~~

Windows open in tag order. ``ring_ctrl`` keeps a frontier tag ``F`` and the
number ``run`` of consecutive complete tags ending at ``F - 1`` (saturating at
64). Once per cycle it examines slot(``F``):

* complete: ``run`` increases, ``F`` advances, and if ``run`` has reached 64 the
  window of tags ``F - 63 .. F`` opens;
* failed, or empty with ``F`` more than 8 behind the newest tag: ``F`` is
  missing, ``run`` becomes 0 and ``F`` advances;
* writing, or empty within 8 of the newest, or ``F`` ahead of the newest: the
  frontier waits.

The run counts only tags that the ring still holds (the newest 96), and a
frontier that falls 96 or more tags behind the newest jumps to the newest tag
minus 95 with a run of zero, which gives the same windows as stepping through
the missing tags. No window opens while the ring test is active. A missing
pulse therefore stops windows from opening until 64 consecutive echoes after
it are complete. An opened window is pushed into the pending
queue as its first slot.

Lock span
~~~~~~~~~

The slots from the first slot of the oldest pending or running window to the
last slot of the newest opened window are locked until the transform has read
them for the last time. Its length in slots is
``((newest first slot - oldest first slot) mod 96) + 64``, capped at 96. A
window can only open on 64 slots outside the lock span of older windows, so at
most 33 windows are pending at once. The pending queue holds 33 first slots.

Router
~~~~~~

The router has one write port and two read ports. Read port 0 serves the
transform and read port 1 the ring test. Reads are never delayed, so the read
latency is fixed at four cycles from the registered ring address to the
registered router output:

#. the address reaches the bank slice's input register,
#. the SRAM samples it,
#. the read data is captured in the bank slice's read register beside the pins,
#. the 6:1 select crosses to the center into the output register.

The requirement allows five. The spare cycle is held back for the trip from
the center to the farthest slice.

Writes from the alignment enter a four-entry write FIFO. The head of the FIFO
is written in the first cycle in which its bank is not being read. A write
stream steps through ``w`` within one slot and a read stream through slots for
one word, so each moves by one bank per step. At most two banks are read in a
cycle, so a write waits at most two cycles. The alignment produces at most one
word every two cycles, so the FIFO never fills and there is no back-pressure
from the ring to the echo input.

Read sequence
-------------

For a window whose first slot is ``s0``, ``xform_seq`` reads range bin ``r``
from 0 to 127 and, within it, slow-time index ``k`` from 0 to 63: word
``r div 2`` of slot ``(s0 + k) mod 96``, taking sample ``r mod 2`` of the
word. Each ring word is therefore read twice per window, once for each of its
two range bins, and read port 0 runs every cycle while a window is read.

A read is issued in every cycle in which the registered pipeline enable from
``beam_out`` is high. After the last read of a window, if no other window is
pending, ``xform_seq`` issues whole 64-point frames of filler (points marked as
not real) until ``beam_out`` reports that the window's last beam has been
received. If a window is pending, its first read follows the last read of the
previous one in the next cycle.

Transform
---------

Points travel with a valid bit and a real bit. Plain pipeline registers move in
every cycle. The delay lines and the reorder buffer advance only on a valid
point, so a gap in the issue stream is a bubble and the frame alignment is
kept. The slow-time index ``k`` is a count of valid points modulo 64.

Window
~~~~~~

``w[k] = round(65536 * (0.54 - 0.46 * cos(2 * pi * k / 63)))``, unsigned Q0.16
for ``k = 0 .. 63`` (largest value 65,499 at ``k = 31`` and 32). The windowed
sample is ``rhe(x * w[k], 16)`` for I and Q separately, a 16-bit result.

FFT
~~~

The transform is a 64-point decimation-in-frequency radix-4 FFT in single-path
delay-feedback form, with three stages of delay lines ``3 x 16``, ``3 x 4`` and
``3 x 1`` words of 40 bits. All values after the window are carried as 20-bit
signed I and Q.

Butterfly of inputs ``x0 .. x3``, each output rounded with ``rhe(v, 1)``:

.. code-block:: none

   y0 = x0 +   x1 + x2 +   x3
   y1 = x0 - j*x1 - x2 + j*x3
   y2 = x0 -   x1 + x2 -   x3
   y3 = x0 + j*x1 - x2 - j*x3

Stage 1 takes ``x[n], x[n+16], x[n+32], x[n+48]`` for ``n = 0 .. 15`` and
multiplies output ``q`` by ``W^(q*n)``. Stage 2 takes, within each block of 16,
elements ``n, n+4, n+8, n+12`` for ``n = 0 .. 3`` and multiplies output ``q2``
by ``W^(4*q2*n)``. Stage 3 takes four consecutive elements and has no twiddle.
The output of block ``q``, sub-block ``q2``, butterfly output ``q3`` is bin
``k = q + 4*q2 + 16*q3``.

The twiddle ``W^m = cos(2*pi*m/64) - j*sin(2*pi*m/64)`` is stored as
``c = round(32767 * cos(2*pi*m/64))`` and ``s = round(32767 * sin(2*pi*m/64))``,
signed Q1.15. The product of ``a + jb`` and ``W^m`` is

.. code-block:: none

   re = rhe(a * c + b * s, 15)
   im = rhe(b * c - a * s, 15)

and is applied for every ``m``, ``m = 0`` included. Each twiddle multiply uses
three multipliers (``re = c(a + b) - b(c - s)`` and ``im = c(a + b) - a(c + s)``),
whose sums before rounding are the same integers, so the transform has eight
multipliers and the window two. Each twiddle multiply
fills a pipeline stage of its own, and the sums and rounding the next. The
magnitude grows by at most two per stage after scaling, so the output peak is
below ``8 * 2^15 * sqrt(2) < 2^19`` and 20 bits hold every value without
saturation.

A 64-entry double-buffered reorder memory returns each frame in natural bin
order 0 to 63.

Beam output
-----------

The beam output sends range bin 0's 64 beams, then range bin 1's, up to range
bin 127. A beat holds beams ``2j`` (bits 39:0) and ``2j + 1`` (bits 79:40),
each with I in its low 20 bits and Q in its high 20 bits. A window is 4,096
beats. ``m_axis_beam_tuser[6:0]`` is the range bin of the beat and
``m_axis_beam_tuser[7]`` marks the first beat of a window. ``m_axis_beam_tlast``
marks the last beat of a window.

``m_axis_beam_tvalid`` never waits for ``m_axis_beam_tready``. The transform's
pipeline enable is registered from the free space in the output buffer, and is
high when the buffer can take every beam that the pipeline holds in plain
registers between the issue point and the buffer, the router's reads
included.

Window time
~~~~~~~~~~~

A window takes 8,192 reads at one per cycle. The fill latency from the first
read to the first beam in the buffer is the router (4), the sample select and
window (3), the FFT's delay-line latency of 63 points plus its register stages
(about 12) and the reorder buffer's 64 points, about 150 cycles, and the last
beat leaves two cycles after its second beam is in the buffer. The window time
is therefore about 8,350 cycles against the 9,000 that the 9 kHz pulse rate
allows. ``csr_core`` measures each window from its first read to the
acceptance of its last beat (``WINDOW_CYCLES``).

Ring occupancy
~~~~~~~~~~~~~~

At 9 kHz a window is transformed in about 0.75 pulse periods. With reordering
of up to 8 pulses, a late echo can complete up to nine windows at once, so the
locked span reaches ``8 + 64 = 72`` slots. When that echo arrives the newest
tag is at most 8 past it, and the next header can take a slot at most 9 past
the newest, so at most 9 more slots are being filled, 81 of 96.

Ring test
---------

Setting ``CONTROL.RING_TEST`` starts the ring test. From the next header on,
``echo_demux`` discards whole echoes and counts them (``ECHOES_DISCARDED``).
Pending windows that have not started are discarded, the running window is
finished, and the alignment and the write FIFO drain. ``STATUS.RING_IDLE``
then rises, and AXI4-Lite can write any bank and row through the write port
and read it through read port 1. ``RING_IDLE`` rises at most 70 core_clk
cycles after ``CONTROL.RING_TEST`` is set or after the running window's last
beat is accepted, whichever is later. It can rise sooner when the output is
stalled, because it waits for the window's last beam to enter the output
buffer and not for its last beat to leave. An accepted echo whose receive
window is still open holds it low until its tlast or the next header, even
when its 128 samples are written. Ring accesses made before ``RING_IDLE`` is
set complete with SLVERR. Clearing ``CONTROL.RING_TEST`` invalidates every slot,
and the next header resynchronizes.

Clocks and resets
-----------------

core_clk runs at 100 MHz and cfg_clk at 50 MHz. The chip divides core_clk by
two to make cfg_clk, and the block requires the cfg_clk edge at its pin 0 to
0.6 ns after the core_clk edge at every corner. The two clocks are therefore
timed together as synchronous clocks, and signals between them need no
synchronizer. The register crossing between ``csr`` (cfg_clk) and
``csr_core`` (core_clk) is a request and acknowledge pair with a sequence bit.

Each reset is active low, asserted asynchronously and released through a
two-stage ``reset_sync`` in its own domain. With ``test_mode`` high the port
drives the reset directly. While ``core_rst_n`` alone is asserted the
AXI4-Lite port still serves the cfg_clk registers, and any access that needs
the core domain, or is outstanding there when the reset arrives, completes
with SLVERR. A ``cfg_rst_n`` alone clears the cfg_clk registers and the cfg
side of the crossing, and a response that arrives afterwards carries a stale
sequence bit and is discarded. ``csr`` learns that the core domain is in reset
through a two-stage synchronizer on the core domain's ready flag. That
synchronizer has no reset, because the flag belongs to the core domain, so
the first access after a ``cfg_rst_n`` alone is served normally.

``csr`` takes a core response on the first cfg_clk edge at which it sees
``response_valid`` with its own sequence bit, records there whether
``response_error`` was clear, and completes the access two cfg_clk edges
later. It completes with OKAY only if the output of the ready synchronizer was
high in every cycle from the request to that edge. At the completing edge that
output holds the ready flag as sampled on the taking edge, so a core reset that
fell before ``csr_core`` registered the response always gives SLVERR, and so
does a response that the reset may have caught half loaded. The data come from
``response_data``, which has no reset and loads only when ``csr_core`` accepts
a request, so they hold still until the request falls. An access whose
response ``csr`` took before the reset fell completes with OKAY and the values
from before the reset.

The sequence bit of a new request is the complement of ``response_seq`` at the
moment the request is raised, and ``csr_core`` loads ``response_seq`` when it
accepts. A response to a request that a ``cfg_rst_n`` cleared therefore never
matches the next request, however long the old access takes.

A register that the other clock domain reads is not cleared by the
asynchronous reset, because that clear could change it between two edges of
the reading clock, where no timing check covers it. It is cleared on its own
clock by the synchronous copy from ``reset_sync``, whose assertion as well as
its release passes through two plain flops of that clock. The clear therefore
reaches the other domain as an ordinary timed launch. Every register that
feeds one of them, through logic or through the enable of its clock gate, is
cleared by the synchronous copy too or has no reset, so that the inputs of a
register that the other domain reads change only on an edge of its clock:

* in ``csr``, the transaction state and the access flags, and with no reset
  the ready synchronizer, the handshake flag and the copies of the word,
  write data and strobes,
* in ``csr_core``, the state, the accepting flag (the ready flag's copy on
  the synchronous clear), the ring access flags, the event counters, the
  window cycle registers and ``ring_idle_stage``, the first of the two flops
  on ``ring_idle``,
* in ``ring_router``, the port 1 tracking (``port1_valid``, ``port1_bank``,
  ``read1_data_valid``) and ``test_write_done``.

``make cross-reset`` checks this rule on the synthesized netlist, one
register deep: it traces the data and clock-gate enable inputs of each
register in the table back to the registers that drive them. The ready
flag keeps its asynchronous clear, because ``csr`` reads it only through its
synchronizer and its fall is the earliest sign of a core reset. ``csr_core``
accepts no request once the synchronous copy has cleared the accepting flag.

The AXI4-Lite handshake outputs are flops on the asynchronous reset, so the
port shows no ready or valid from the moment ``cfg_rst_n`` falls, while the
transaction state runs on until the synchronous copy clears it. Because the
two synchronizers can release one edge apart, the state leaves idle only while
the reset synchronizer's output is high, and the handshake outputs load only
while the synchronous copy is high.

``csr`` raises the ready outputs of an access for one cycle (the accept
state) and copies the word address, write data and strobes at its end. The
flag ``handshake`` records whether VALID and READY were both high at that
edge. The access takes effect in the following commit state, on the next
edge, only if the flag is set: the register writes, the request to
``csr_core`` and the response code all come from the copies and the flag. A
reset that clears the ready outputs before the handshake edge therefore
leaves every register unchanged, although the transaction state still
passes through the commit state. The flag is the only register that samples
the cleared ready outputs, and it has a full cycle to settle before anything
that the core domain reads depends on it.

``ring_ctrl``'s copies of ``CONTROL.RING_TEST`` (``test_active``,
``ring_test_q``, ``discard_echoes``) have no reset and follow the register in
reset too. A core reset therefore leaves the ring test in force from the
first header after the release.

.. list-table:: Registers read by the other clock domain
   :header-rows: 1

   * - register
     - clock
     - read by
     - clear
   * - ``ring_test`` (CONTROL.RING_TEST)
     - cfg_clk
     - ``ring_ctrl``
     - synchronous copy
   * - ``ring_address``, ``ring_wdata_lo``, ``ring_wdata_hi``
     - cfg_clk
     - ``csr_core``
     - synchronous copy
   * - ``request_valid``, ``request_seq``, ``request_write``, ``request_index``
     - cfg_clk
     - ``csr_core``
     - synchronous copy
   * - ``response_valid``, ``response_seq``, ``response_error``
     - core_clk
     - ``csr``
     - synchronous copy
   * - ``response_data``
     - core_clk
     - ``csr``
     - none, loaded only on an accepted request
   * - ``core_ring_idle`` (STATUS.RING_IDLE), the second of two flops on
       ``ring_idle``
     - core_clk
     - ``csr``
     - synchronous copy
   * - ``core_ready`` (STATUS.CORE_READY)
     - core_clk
     - ``csr``, through two flops
     - asynchronous

The copy clears these registers on the third edge of their clock after the
port falls, or on the fourth when the fall meets the first edge's setup
window. A reset must therefore be held low for at least two cycles of its own
clock while that clock runs. With ``test_mode`` high the port drives the copy
directly, like the reset.

Clock gating
------------

Registers are gated with ``clock_gate`` (sg13g2_slgcp_1, ``scan_en`` on its
test enable) by pipeline valid, by write enable for the FFT delay lines, the
reorder buffer and the register file, and by unit activity. Registers narrower
than eight bits and control state stay on the free-running clock.

SRAM clock
----------

Each SRAM is clocked ahead of the registers of its bank slice. The lead is
set at the slow corner and scales with the tree's delay, to about 0.46 of it
at the fast corner. Its lower bound is the SRAM's input hold. The slice
registers drive the data, mask and address pins from the next rows, so the
shortest path into a pin is the register's clock-to-output, and no hold
buffer is needed when

    lead >= t_hold(SRAM) + 0.05 ns uncertainty - t_cq(register)

.. list-table:: Lead needed for each pin group, ns
   :header-rows: 1

   * - pins
     - hold, slow
     - hold, fast
     - lead at slow
     - lead at fast
   * - A_DIN, A_BM
     - 1.05
     - 0.41
     - 0.79
     - 0.33
   * - A_ADDR
     - 0.85
     - 0.34
     - 0.59
     - 0.26
   * - A_MEN, A_WEN, A_REN
     - 0.41
     - 0.19
     - 0.15
     - 0.11

The holds are the Liberty figures at the sharpest slews, and the clock-to-output
of sg13g2_sdfrbpq_1 is 0.31 ns at slow and 0.13 ns at fast. The data pins
therefore set the aim: 0.85 ns at slow, which leaves 0.06 ns for the routed
ECO's hold margin and gives 0.39 ns at fast. The lead has no close upper
bound. It adds to the read path, which has 2.1 ns for wire and logic after
the SRAM's 7.27 ns clock-to-output at slow, and it takes from the write side,
whose setup is at most 0.85 ns (A_MEN) against more than 8 ns of period. Read
data is safe for hold at the capturing registers while the lead stays below
the SRAM's 2.67 ns clock-to-output at fast.

Floorplan
---------

The outline is a rectangle whose core width is 1.3 times its height.
Utilization counts standard cells and SRAMs over the whole core rectangle,
keep-out included, so the core area is the synthesized standard-cell area plus
the six SRAMs (6 x 263,946 um2), divided by 0.46. The die adds the platform's
core margin on each side.

The RTL is frozen at commit 7858d96, and the outline with it. Its synthesis
(run 010) has 1,000,438 um2 of standard cells without the synthesis buffers,
so the core area is (1,000,438 + 1,583,677) / 0.46 = 5,617,641 um2. The
floorplan rounds this to whole sites and rows as 2,702.88 um by 2,079.00 um
(5,619,288 um2, W/H = 1.3001). The die is 2,738.40 um by 2,116.80 um. The
floorplan stage places exactly this outline, whatever the netlist, and the
sign-off configuration holds the core and die sizes to these figures as
goals. A later RTL change needs a reason from a report, a review finding or
a failing test.

Three changes followed the freeze, each for a directed test that failed on
the frozen RTL: the header table and the header gap (DR-12 and DR-13) and
the clearing of registers that the other clock domain reads (DR-14). With
them the synthesized standard-cell area is 1,001,620 um2, which keeps the
utilization at 46.0% in the frozen outline.

The keep-out is the north-east corner of the core, 0.2 of the core width by
0.25 of the core height. It holds no row, cell, signal wire or supply strap.

.. list-table::
   :header-rows: 1

   * - bank
     - place
     - orientation
     - pin edge faces
   * - 0, 1, 2
     - south row, on the south core edge, west to east, channels of 60 um or
       more
     - MX
     - north
   * - 3, 4
     - north row, on the north core edge, west of the keep-out
     - R0
     - south
   * - 5
     - flush with the east core edge, 40 um or more below the keep-out
     - R0
     - south

An SRAM is 784.48 um wide and 336.46 um tall, so the south row needs a core
width of at least ``3 * 784.48 + 2 * 60 = 2,473.4`` um. At 46% and a 1.3 to 1
aspect ratio that takes at least 0.58 mm2 of synthesized cells, and the
floorplan script checks this bound. Below it, the south row moves up off the
south edge by a 40 um pin corridor and its channels narrow to the 40 um halo,
which fits down to about 0.55 mm2.

The logic fills the band between the rows and flows west to east. The echo
demultiplexer and alignment sit at the west, beside the echo pins. The router
sits at the center of the six pin edges. The window, transform and beam output
lie east of it, beside the beam pins, and the registers sit south-center next
to the channels that carry the AXI4-Lite pins. Echo pins are on Metal3 on the
west edge, beam pins on Metal3 on the east edge between bank 2 and bank 5, and
the south pins on Metal2 in the two channels of the south row.

The grid has Metal1 rails, Metal5 straps over the SRAMs that cross their
Metal4 supply pins, and TopMetal1 straps that carry the block's supply pins and
feed the rails through stacked vias. Metal5 and Metal1 both run horizontally,
so the band has no Metal5 straps. Signals use Metal1 to Metal5, and TopMetal2
is left to the chip.

Known limitations
-----------------

.. list-table::
   :header-rows: 1

   * - limitation
     - reason or effect
   * - ``LANES = 2`` is not built
     - One lane was chosen at the first synthesis, and elaboration stops
       with any other value.
   * - Three mutants survive in the sign-off mutant check (13 and 96, whose
       registers are never reset but are loaded on every cycle, and 94, the
       counter index compare in ``csr_core``)
     - The first two change nothing that a port can see. The third is
       caught by the unit testbench ``csr_core_tb``, which the check does not
       run on mutants. Details are in :doc:`verification`.
   * - An asynchronous reset assertion can leave a register of the same
       domain that has no reset metastable for one cycle
     - Registers that are never reset sample logic whose reset clear falls
       between clock edges. They are loaded again before use. This follows
       from the reset scheme and is not shown by any test.
   * - DRC runs without the kit's extra rule sets and without the density
       rules, and the SRAMs are black boxes in DRC and LVS
     - The extra rules are left out by the project's sign-off configuration
       for run time (two of their sets were still running after three hours
       in run 011), which the command allows above 10,000 cells. The command
       runs the density rules only when the configuration asks for them, and
       the block's GDS holds no metal fill. The SRAMs' insides are the kit's
       and are not checked here.
   * - The ECO stage routes every net to an SRAM pin or a port again
     - The detailed router misreads their stored wires as non-orthogonal
       (DRT-1010) once a routed database is read again.
   * - Release 1.0 has 3,138 hold buffers, 1,603 of them on scan data, and
       clocks the SRAMs of banks 3 and 4 only 0.46 to 0.48 ns ahead of their
       slices at slow, where the clock plan aims at 0.85 ns
     - Its chains were stitched by location, so 55% of their hops cross
       between clock branches, and its tree stage set the SRAM taps before
       the clock buffers above those SRAMs were legalized. Hold is met.
       Release 1.1 orders the chains along clock branches and legalizes
       first: 465 of its 1,646 hold buffers are on scan data, and every bank
       is 0.84 to 1.07 ns ahead at slow (run 029).
