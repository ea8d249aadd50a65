Lohr-DDP verification
=====================

The block is verified against the bit-exact model in ``model/``. The model
generates the stimulus and the expected results of each testbench run in
``tests/cases/``, and the self-checking top-level testbench in ``tb/`` drives
the RTL with them. The testbench is written from :doc:`specification` and
:doc:`interface` alone. The window times, dropped echoes and power of the
``workload`` run at the 9 kHz pulse rate are reported in :doc:`workload`.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` with these files, all read with
``$readmemh``. Every line holds one hexadecimal word.

.. list-table::
   :header-rows: 1

   * - file
     - word
     - content
   * - ``beats.hex``
     - 84 bits
     - one echo beat a line: bits 83:68 idle cycles before the beat (tvalid
       low), bits 67:64 flags, bits 63:0 tdata. Flag bit 0 is tuser, bit 1
       tlast, bit 2 asks for a core reset before the beat, and bit 3 asks the
       testbench to toggle CONTROL.RING_TEST before the beat. The file ends
       with a line of all ones.
   * - ``windows.hex``
     - 48 bits
     - the expected windows in output order: bits 47:32 the tag of the
       window's last echo, bits 31:0 the window's CRC. Ends with all ones.
   * - ``first_window.hex``
     - 80 bits
     - the 4,096 beats of the first expected window, in order
   * - ``counters.hex``
     - 32 bits
     - expected final ECHOES_ACCEPTED, ECHOES_DROPPED, DROPPED_LOCKED,
       RESYNCS, WINDOWS_OPENED and ECHOES_TRUNCATED, in that order. The value
       0xFFFFFFFF means the count depends on timing and is not checked.

The CRC of a window is CRC-32 (polynomial 0x04C11DB7 reflected, 0xEDB88320,
initial value 0xFFFFFFFF, final inversion) over the 80-bit tdata of its 4,096
beats, each beat fed least significant bit first.

A ring test that starts on a header waits for ``STATUS.RING_IDLE`` before the
header is sent, because the last echo has ended and nothing else may hold the
ring busy. One that starts during an echo lets the stream run on. When two beats
in a row carry the ring test flag, the testbench sets ``CONTROL.RING_TEST``,
checks that ``RING_IDLE`` is low and clears it again, and the model toggles the
test at both beats.

A core reset flag means that the model clears its state before that beat, as
the RTL does, and the expected windows after it are those formed from the
beats that follow. A window whose beats were cut by the reset is not expected.

Where a locked drop depends on the transform's timing (output back-pressure),
``windows.hex`` lists every window that could open from the echoes sent, in
tag order, and the testbench requires each window that it receives to match
one of them, in increasing order. Such a run ends when the last listed window
has been matched. Under a held output stall the last listed windows can be
lost to locked drops, so that run ends instead when a window whose echoes were
all sent after the stall has been matched, and at least two windows must have
completed after the stall.

Protocol cases
--------------

The counterexamples of the ring protocol models (:doc:`ring_protocol`) are
replayed on the whole block in these runs.

.. list-table::
   :header-rows: 1

   * - finding
     - run
     - sequence
   * - 1
     - resync
     - a full echo is followed at once by a header 96 ahead, truncated after
       three beats. The resync clears the full echo's slot before its last
       write, so the window that echo would complete is not expected, and no
       window holds the truncated tag.
   * - 2
     - ring_test
     - the ring test is set and cleared during the resync echo after the
       second test, and the next header resynchronizes again
   * - 3
     - ring_test
     - the ring test is set during the 64th in-order echo, the test patterns
       are written, and no window may open on those slots
   * - 5
     - drain
     - the 64th echo arrives 1,000 cycles late and four header-only echoes,
       each 8 ahead, follow its last beat

Finding 4 needs about 90 header-only echoes at full rate, after which the
frontier lies more than a ring behind the newest tag. The model stops with an
assertion there, because it does not move the frontier to the newest tag
minus 95, so that case is not generated.

The drops run starts with a sweep of truncated echoes. Each truncated echo
follows a full echo in the next cycle and is the only missing tag in some run of
64, so a slot that completes on a write other than its own last word opens a
window that no case expects. The first truncated echo is 32 tags after a late
full echo and the others visit slots 7, 22, 24, 31, 39, 54, 55, 71, 86 and 91.
The run later sends 44 stray beats after an echo cut by tlast at 40 samples.

Directed cases
--------------

The cases of the second design review are directed tests of the whole block in
``tests/directed/``, run by ``make directed`` outside CI. Each case builds its
own stream, reads the counters through AXI4-Lite and passes when its last line
is ``CASE NAME PASS``. The results below are from ``make directed`` on the RTL
with the fixes of DR-12, DR-13 and DR-14.

.. list-table::
   :header-rows: 1

   * - case
     - review
     - sequence and check
     - result
   * - ``gap_600``
     - DR-12
     - 64 echoes (tags 200 to 263, N = 263) open one window, and no header
       follows for 600 pulse periods (6,666,600 cycles). Then come full
       echoes N + 600 to N + 663, header-only echoes N + 664 to N + 1024 and
       a full echo N + 1025. Expects every slot empty before N + 600, a second
       resynchronization at N + 600, no drop, no window before N + 663, one
       window on N + 600 to N + 663 and 361 truncated echoes.
     - passes
   * - ``gap_threshold``
     - DR-12
     - 64 echoes (tags 40 to 103) open one window. Echo 104 comes 255 pulse
       periods after header 103, and echo 105 comes 257 pulse periods after
       header 104. Expects 104 accepted by the tag table on a full ring, so
       that it opens a window, and 105 resynchronizing on an empty ring
       without a window.
     - passes
   * - ``early_by_eight``
     - DR-13
     - 63 echoes in order up to n, then n + 9, n + 1 to n + 8 and n + 10.
       Expects one resynchronization, no drop and ten windows.
     - passes
   * - ``core_reset_ring_read``
     - DR-14
     - a core reset alone with a ring read outstanding, swept over 8 cycles
       and two phases of the cfg_clk edge. Expects SLVERR or a complete
       answer, and the ring word intact after the reset.
     - passes
   * - ``test_open_windows``
     - DR-15
     - the ring test entered while nine windows are open. Expects only the
       running window at ``RING_IDLE`` and no beat after the exit.
     - passes
   * - ``test_paused_echo``
     - DR-15
     - the ring test entered 20 beats into an echo that then pauses for
       3,000 cycles. Expects ``RING_IDLE`` low during the pause and the test
       patterns intact in the echo's slot.
     - passes
   * - ``clears_on_own_edge``
     - DR-14
     - each reset asserted between clock edges, with a ring read
       outstanding. Expects every change of the registers read across the
       clock domains on an edge of their own clock.
     - passes
   * - ``cfg_reset_first_access``
     - DR-19
     - ``cfg_rst_n`` alone for 4, 7 and 24 cfg_clk cycles with the core
       running, and a read of ECHOES_ACCEPTED or STATUS, or a write, held at
       the port from the first edge after the release. Expects the handshake
       at the fourth edge, OKAY with the counter's value and STATUS 0x2.
     - fails on 7b8d0cd, passes from dcd2e9c
   * - ``ring_test_core_reset``
     - DR-20
     - patterns in the 64 words of slot 0 during the ring test, then a core
       reset of 4 or 12 cycles with a header held at the echo input through
       the release. Expects the header discarded and counted, and every
       pattern read back.
     - fails on 7b8d0cd, passes from dcd2e9c
   * - ``cfg_reset_cut_control_write``
     - DR-28
     - one window out after 64 echoes, then a CONTROL write of RING_TEST whose
       AWREADY and WREADY rose, cut by ``cfg_rst_n`` 10.5 ns after that edge
       and held for 4 or 8 cfg_clk cycles, the master lowering its valids
       with it. Expects no handshake, the next echo's window at the beam
       output and RESYNCS unchanged.
     - fails on 1477567, passes from 8f262b9
   * - ``cfg_reset_cut_ring_write``
     - DR-28
     - in the ring test, pattern P written to a word, RING_WDATA set to its
       complement Q, then a RING_WRITE cut the same way. Expects RING_READ
       to return P with OKAY after the ring test is set again.
     - fails on 1477567, passes from 8f262b9

The two gap cases take the header after the gap on an exact core cycle,
counted from the handshake of the header before it, because the header gap
is counted from the decision and the decision follows the header beat by a
fixed latency. They note the slot of every kept header, and a window that
opens after the gap on a slot written before it fails the case. Just before
the header after the gap they also count the slot states in ``ring_ctrl``.
In ``make directed``, ``gap_600`` simulated 6.7 million core cycles in 47 s
and ``gap_threshold`` 5.7 million in 37 s, so their watchdogs are raised to
7,200,000 and 6,000,000 cycles, against 2,000,000 for the other cases.

``RTL_COMMIT=b7e974e tests/directed/run.sh gap_600 gap_threshold`` builds the
same testbench on the RTL of the frozen commit, before the header gap was
added. Both cases fail there, as DR-12 found.

.. list-table::
   :header-rows: 1

   * - case
     - result on b7e974e
     - what fails
   * - ``gap_600``
     - fails, 11 errors
     - 64 slots are still complete after the gap. N + 600 to N + 662 are
       dropped as late (RESYNCS 1, 63 drops), no window opens on
       N + 600 to N + 663, and N + 1025 opens a window on tags 201 to 264
       with 63 echoes from before the gap.
   * - ``gap_threshold``
     - fails, 4 errors
     - 65 slots are still held 257 pulse periods after header 104. Echo 105
       is accepted without a resynchronization and opens a window on tags
       42 to 105, with 63 echoes from before the gap.

Header gap bench
----------------

The runs of the main testbench stay below 210,000 cycles, and the header gap
is 2,844,416 cycles. It is checked by a second testbench of the same top,
``gap_tb`` in ``tests/extra/gap_tb.sv``, which ``signoff/lohr_ddp.toml``
lists as ``[[extra_bench]]``. Such a bench counts for coverage and mutants,
but not at a release. It drives only the ports of the block and reads the
counters with ``tb/axil_master.sv``. Each run resets the block and sends
echoes 100 to 163, which open one window, and then waits for the header gap.
Echo 164 is taken on an exact core cycle after header 163, and its tag is
one ahead, so the tag table alone would accept it.

.. list-table::
   :header-rows: 1

   * - run
     - header 164 after header 163
     - check
   * - ``+test=short_gap``
     - 2,844,415 cycles
     - 164 is accepted without a resynchronization and opens a window on
       101 to 164. Echo 165 follows at once and must also be accepted, with
       a third window at the beam port.
   * - ``+test=long_gap``
     - 2,844,416 cycles
     - 164 resynchronizes. No window opens on the 62 echoes after it, and
       echo 227 (the 64th after the gap) opens the second window, which
       must leave the beam port. Echo 228 then comes 4,096 cycles before
       core cycle 2^22 (4,194,304) after the core reset, which is inside
       the next header gap, and opens a third window across that cycle.

After each window at the beam port, both runs read WINDOW_CYCLES and
WINDOW_CYCLES_MAX. Each must be longer than the cycles from first to last
beat of the last window (or of the longest window, for the maximum), by at
most 400 cycles, which is the bound of the main testbench. The window time is
the difference of two readings of the cycle counter in ``csr_core``, so a
fault in its bit 22 can only show in a window that spans the first rise of
that bit. The third window of ``long_gap`` is such a window, and the run
fails if its beats do not span cycle 2^22.

In the mutant build ``short_gap`` takes 30 to 34 s of processor time and
``long_gap`` 48 s; in a plain Verilator build of the RTL, ``long_gap`` takes
28 s. The main testbench's twelve runs take about 17 s together
(``rtl_simulation_s``).

To see the checks fail, ``gap_expired`` was held at zero in a scratch copy of
``rtl/ring_ctrl.sv`` that was not committed, so that the header gap never
expires. The directed testbench and the gap bench were built on that copy
with Verilator and run by hand.

.. list-table::
   :header-rows: 1

   * - run
     - result with the gap never expiring
   * - ``gap_600``
     - fails with the 11 errors that it gives on b7e974e
   * - ``gap_threshold``
     - fails with the 4 errors that it gives on b7e974e
   * - ``gap_tb +test=long_gap``
     - fails. Echo 164 is accepted (RESYNCS 1 where 2 is expected) and opens
       a window at once, and 34 windows have opened after echo 226 where 1
       is expected.
   * - ``gap_tb +test=short_gap``
     - passes, because its header comes one cycle before the gap

csr_core testbench
------------------

``csr`` sends ``csr_core`` only the counter indices 0x20 to 0x29 and the two
ring accesses, so the rest of the request decode in ``csr_core`` cannot be
reached from the ports of the block. ``csr_core_tb`` in
``tests/extra/csr_core_tb.sv`` drives ``csr_core`` alone at its own request
port, with its own reset, pulses on the event inputs and a ring model that
answers each access three cycles after it starts. It is the second
``[[extra_bench]]``, with one run (``+test=requests``) of about 1,100
cycles. Each request is answered once, with its own sequence bit, and the
run checks the answers below. Every read and write index is swept twice,
before and after the ring accesses.

.. list-table::
   :header-rows: 1

   * - request
     - answer
   * - read of 0x20 to 0x27
     - the event counter, after a different number of pulses on each event
       input (1 to 9)
   * - read of 0x28 and 0x29
     - WINDOW_CYCLES 120 and WINDOW_CYCLES_MAX 300, after windows of 300
       and 120 cycles
   * - any other read index, and every write, while ``ring_idle`` is low
     - the error flag, and no ring access starts
   * - RING_WRITE written and RING_READ read while ``ring_idle`` is high,
       banks 0 to 5
     - one ring access at ``ring_address`` with ``ring_write_data``, no
       error, and for the read the ring word as response data
   * - the same accesses to banks 6 and 7, RING_WRITE read, RING_READ
       written
     - the error flag, and no ring access starts

Ring access bench
-----------------

``ring_access_tb`` in ``tests/extra/ring_access_tb.sv`` is the third
``[[extra_bench]]``, a bench of the top that drives only its ports. It sets
the ring test and runs 192 ring writes of distinct patterns over 96 places in
every bank, and 958 ring reads of the words just written and of earlier
ones, with idle gaps of 0 to 7 cfg_clk cycles between accesses. Every
RDATA, RING_RDATA_HI and response is checked. The first pass puts the cfg_clk
edge 0.3 ns after core_clk's, as every other bench does, and the second puts
it in the same time step.

The second pass matters because the benches run without delays. With the
cfg_clk edge 0.3 ns late, csr sees a value that core_clk launched on the
shared edge at once, where the crossing's hold timing makes silicon see the
old value until the next cfg_clk edge. Only the second pass shows csr the
values from before a shared edge. The run takes 0.3 s.

Mutants and coverage
--------------------

The mutant check of sign-off draws 30 mutants over all modules and 20 in
control logic from the RTL, runs the benches on each and proves the rest
equivalent where it can. In the sign-off of run 029 (release 1.1), with the
three extra benches, it caught 29 of 30 (two more proved equivalent) and 18 of 20 in
control logic; the main testbench alone caught 27 of 30 and 18 of 20 and
covered 98.6% of lines and 97.9% of branches (``signoff run --release`` on
that build; run 028 gave the same figures). The survivors of all benches are 13 (``echo_demux``
``header_valid`` never reset), 94 (the counter index compare of
``csr_core``) and 96 (``xform_seq`` ``read0_valid`` never reset). The main
testbench alone also misses 3 (the ``gap_expired`` compare inverted), which
``gap_tb +test=short_gap`` catches, and 6 (``csr_core`` back to IDLE instead
of RESPOND after a ring access), which the second pass of ``ring_access_tb``
catches.

Mutant 6 leaves ``response_valid`` high while idle, so that ``csr`` can take
a stale response for the next ring read. The main testbench misses it
because its cfg_clk edge comes 0.3 ns after core_clk's (see the ring access
bench above). A copy of ``rtl/`` with that fault planted by hand failed the
second pass of ``ring_access_tb`` at its first RING_READ, as did the mutant
check's own build with the mutant selected, while the main testbench passed
on the copy.

No sign-off bench cuts an AXI4-Lite access with ``cfg_rst_n``: the two
cut-access cases are directed cases of ``make directed``. So a mutant that
drops the handshake flag from the commit of ``csr`` would survive the
mutant check if drawn, and the two ``!handshake`` branches of ``csr`` (lines
228 and 238) are the two branches of that module that no sign-off bench
reaches.

The uncovered branches of the main testbench in run 029
(``coverage/uncovered.txt``) are those two, the default arms of the case
statements in ``csr``, ``csr_core`` and ``twiddle_rom``, the test_mode arm
of both outputs of ``reset_sync``, and three in ``ring_ctrl`` (lines 126,
207 and 307: the resident-run limit, the wrap of the window queue's read
pointer and the move of a stale frontier).

Each check below was seen to fail on a scratch copy of ``rtl/`` with one
fault planted by hand, built with Verilator, and passes on ``rtl/``.

.. list-table::
   :header-rows: 1

   * - run
     - fault planted in the copy
     - result on the copy
     - result on ``rtl/``
   * - ``csr_core_tb +test=requests``
     - ``request_index[3:0] <= 4'd9`` replaced by 1 in ``counter_read``
     - fails with 12 errors. Reads of 0x2A to 0x2F come back without the
       error flag, in both sweeps.
     - passes
   * - ``gap_tb +test=long_gap``
     - bit 22 of the ``cycle`` register held at 1
     - fails. WINDOW_CYCLES and WINDOW_CYCLES_MAX read 4,202,643 after the
       third window.
     - passes

The survivors and the mutants that only long runs catch are listed below
with what was found about each.

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
     - finding
   * - 13, ``echo_demux`` ``header_valid`` never reset
     - the register starts at an unknown value
     - it is loaded from ``header_beat`` at every edge, and tready is low in
       reset, so it holds 0 before the reset synchronizer releases
   * - 96, ``xform_seq`` ``read0_valid`` never reset
     - the same
     - it is loaded at every edge while the sequencer is held in reset, and the
       read data of that cycle is not used
   * - 94, ``csr_core`` counter index compare stuck at 1
     - indices above 9 would read as counters
     - ``csr`` never sends such an index, so the logic is redundant at the
       ports. Reads of 0x0A8 to 0x0BC are checked to give SLVERR.
       ``csr_core_tb`` reads indices 0x2A to 0x2F at the port of
       ``csr_core`` and catches the fault planted by hand, but the mutant
       check cannot plant it in that testbench, because it replaces only the
       top of each bench with the flattened top that holds the mutants, and
       ``csr_core_tb`` instantiates ``csr_core`` from ``rtl/csr_core.sv``.
       No bench that it runs can catch this mutant.
   * - 92, ``ring_ctrl`` write-done slot compare inverted for one slot
     - that slot completes on another echo's last write instead of its own
     - the window then opens one echo later with the same data. The case
       runs reach it in few slots (eleven in the ``drops`` sweep, one in
       ``drain`` and fifteen idle windows in ``workload``), so the
       ``registers`` run adds a slot sweep (``+slot_sweep``) of three
       rounds, each from a core reset. A round skips 0, 33 or 66 slots with
       header-only echoes, fills the next 63 and sends 33 more echoes that
       each open a window. The stream waits 64 cycles before each of these
       headers and reads WINDOWS_OPENED, which must equal the count that the
       window-open rule gives, and every counter is checked at the end of the
       round. Every slot closes one checked window. A copy with the fault
       planted in each of the 96 slots in turn failed the sweep at the first
       read after that slot's echo, and the mutant check catches this mutant
       in that run. The other eleven runs pass with the fault in slot 37.
       The sweep adds about 48,000 cycles (1 s).
   * - 3, ``gap_expired`` compare inverted
     - the gap flag does not rise at the header gap, and rises instead just
       after a header decided one cycle short of it
     - caught by ``gap_tb +test=short_gap``. It needs a run of 2.8 million
       core cycles, and the main testbench's twelve runs stay below 210,000
       cycles and must stay under 40 s together.
   * - bit 22 of the cycle counter of ``csr_core`` stuck at 1 (not in the
       current draw)
     - window times are differences of two counter values
     - caught by ``gap_tb +test=long_gap`` when drawn. Only a window that
       spans core cycle 2^22 after a core reset shows the fault, with a
       reading 2^22 too long. ``long_gap`` idles through a header gap, so
       it needs only about 1.34 million cycles more to reach cycle 2^22, and
       its third window spans it.

Release bars
------------

``signoff run signoff/lohr_ddp.toml --release`` counts only the main
testbench toward coverage and mutants, and leaves out the extra benches.

.. list-table::
   :header-rows: 1

   * - figure
     - release bar
     - release 1.0, run 023 at 4fb1dba
     - release 1.1, run 029 at 6c5b8f7
   * - verdict
     -
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - lines covered
     - 90%
     - 98.9%
     - 98.6%
   * - branches covered
     - 90%
     - 98.2%
     - 97.9%
   * - mutants caught, all modules
     - 26 of 30
     - 28 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 17 of 20
     - 18 of 20

The survivors of release 1.0's draw were 3, 13, 96, 98 and 109; the draw
changes with the RTL.

The ``registers`` run checks the byte enables of RING_ADDR, RING_WDATA_LO
and RING_WDATA_HI, reads and writes at twelve addresses off a word boundary,
each next to a different kind of register (SLVERR, read data zero, no
register changed), and responses that the master holds for three cycles
with bready or rready low. A held response must keep its valid, data and
response code until it is taken. A scratch copy of ``rtl/csr.sv`` with
three faults planted (bready ignored in WRITE_RESPONSE, the read address
decoded without its two low bits, and byte 1 of RING_ADDR written without
its strobe) failed the run on each of them.
