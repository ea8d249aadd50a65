Lohr-DDP verification
=====================

The block is verified against the bit-exact model in ``model/``. The model
generates the stimulus and the expected results of each testbench run in
``tests/cases/``, and the self-checking top-level testbench in ``tb/`` drives
the RTL with them. The testbench is written from :doc:`specification` and
:doc:`interface` alone.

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
with the fixes of DR-12 and DR-13.

.. list-table::
   :header-rows: 1

   * - case
     - review
     - sequence and check
     - result
   * - ``gap_600``
     - DR-12
     - 64 echoes (tags 200 to 263), then header-only echoes N + 600 to
       N + 1024 and a full echo N + 1025. Expects one resynchronization in
       all, 425 headers dropped and no window after the gap.
     - fails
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

``gap_600`` sends its first header after the gap about 9,000 cycles after the
last echo, and its watchdog ends the case at 2,000,000 cycles, before the
header gap of :doc:`specification` could expire. The case does not model the
time of the gap, so the RTL decides the headers by their tags, drops 425 of
them and opens a window on N + 1025 as the tag rules require. A gap that long in real time would resynchronize at N + 600, so the
case's expected resynchronization count and its 425 drops also follow the
earlier rules. The model tests ``test_long_gap_resynchronizes``,
``test_gap_after_tag_wrap_keeps_no_old_echo`` and ``test_gap_threshold_is_exact``
and the header gap part of ``tests/unit/ring/tb_ring_ctrl.sv`` cover the rule
with the gap timed.

Mutant survivors
----------------

The sign-off mutant draw of commit d5393b1 caught 29 of 30 mutants over all
modules and 16 of 20 in control logic. The slot sweep of the ``registers``
run then caught one more, so ``signoff run --only mutants`` with the bench as
it was then caught 29 of 30 and 17 of 20. The header gap counter of DR-12
moved the draw in ``ring_ctrl``, and ``make function`` on that RTL catches 28
of 30 and 17 of 20. Its survivors are four of the first draw and the last row
below. The survivors and what was found about each:

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
     - finding
   * - ``echo_demux`` ``header_valid`` never reset
     - the register starts at an unknown value
     - it is loaded from ``header_beat`` at every edge, and tready is low in
       reset, so it holds 0 before the reset synchronizer releases
   * - ``xform_seq`` ``read0_valid`` never reset
     - the same
     - it is loaded at every edge while the sequencer is held in reset, and the
       read data of that cycle is not used
   * - ``ring_ctrl`` write-done slot compare inverted for one slot
     - that slot completes on another echo's last write instead of its own
     - the window then opens one echo later with the same data. The case
       runs reach it in few slots (eleven in the ``drops`` sweep, one in
       ``drain`` and fifteen idle windows in ``workload``), so the
       ``registers`` run now adds a slot sweep (``+slot_sweep``) of three
       rounds, each from a core reset. A round skips 0, 33 or 66 slots with
       header-only echoes, fills the next 63 and sends 33 more echoes that
       each open a window. The stream waits 64 cycles before each of these
       headers and reads WINDOWS_OPENED, which must equal the count that the
       window-open rule gives, and every counter is checked at the end of the
       round. Every slot closes one checked window. A copy with the fault
       planted in each of the 96 slots in turn failed the sweep at the first
       read after that slot's echo, and the sign-off draw now catches this
       mutant in that run. The other eleven runs still pass with the fault
       in slot 37. The sweep adds about 48,000 cycles (1 s).
   * - ``csr_core`` counter index compare stuck at 1
     - indices above 9 would read as counters
     - ``csr`` never sends such an index, so the logic is redundant at the
       ports. Reads of 0x0A8 to 0x0BC are checked to give SLVERR.
   * - ``csr_core`` bit 22 of the cycle counter stuck at 1
     - window times are differences of two counter values
     - the documents define WINDOW_CYCLES and WINDOW_CYCLES_MAX only as
       window times, and no absolute reading of the counter. Only a window
       that spans core cycle 2^22 after a core reset shows the fault, with a
       reading 2^22 too long, and the runs stay below 210,000 cycles. Every
       WINDOW_CYCLES read is now also bounded from above, at most 400 cycles
       more than the span of the window's beats (the fill latency is about
       150). A trial copy of the bench that idled 4,180,300 cycles after reset
       before the ``workload`` stream caught a copy with the fault planted
       (WINDOW_CYCLES 4,202,643) and passed without it, but the idle cycles
       alone took 44 s of its 48 s, against about 15 s for all twelve runs,
       so it is not one of the bench runs and the mutant still survives.
   * - ``ring_ctrl`` condition ``!header_valid && !resync_pending`` of
       ``gap_expired`` inverted
     - a header decided one cycle short of the header gap raises the gap
       flag, and the ring is invalidated just after that header
     - only a header that far from the previous one shows it, and the bench
       runs stay below 210,000 cycles. The ring_ctrl unit bench
       (``tests/unit/ring/run.sh``) catches a copy with the fault planted,
       because it requires the next header to be accepted, but it is not
       one of the sign-off benches.
