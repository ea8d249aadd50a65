Lohr-DDP design review
======================

The plan was reviewed before design work by three independent reviews, each
given only the requirements and the plan. One worked ordinary traffic through
it, one the limits, errors and mode changes, and one the budgets. Each finding
below has a failing case, and the specification contains its fix. The last
column names the testbench run or the flow run that covers it, and whether that
has been run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A transform gated by "window open" stops with about 150 points inside
       after the last read, so every window misses 9,000 cycles and the last
       window before a pause never finishes.
     - serious
     - The transform runs while a window is open or its pipeline holds
       points, and drains with whole filler frames. Each alignment stage is
       clocked by its own valid bit.
     - bench runs ``workload`` (idle time between windows) and ``drain``
       (echoes stop after one window, its last beat is expected)
   * - DR-2
     - A transform enable taken from tready deadlocks a slave that waits for
       tvalid, and a slave that accepts every second cycle halves the rate.
     - serious
     - tvalid never waits for tready. The pipeline enable is registered from
       the output buffer's free space.
     - bench runs ``output_wait`` and ``output_half``, both checking
       WINDOW_CYCLES_MAX
   * - DR-3
     - Slot = pulse mod 96 breaks at the pulse counter's wrap.
     - serious
     - The slot is its own counter modulo 96, stepped by the signed tag
       difference, with tag arithmetic modulo 1,024.
     - bench run ``tag_wrap`` (tags cross 1023 to 0 twice with 8-pulse
       reordering) and the Murphi message model
   * - DR-4
     - Two lanes one cycle apart cannot keep range-bin-major order.
     - serious
     - Lane 1 issues 32 cycles behind lane 0 and the output holds 33 beams a
       lane.
     - not applicable: the first synthesis chose one lane, and the two-lane
       build is not implemented
   * - DR-5
     - A forward gap of nine or more pulses blocked the input for 1,024
       pulses.
     - serious
     - A header 9 to 511 ahead, or the first after a core reset or the ring
       test, resynchronizes. Only echoes more than 8 behind are dropped.
     - bench runs ``backpressure`` (40,000 cycles of held tready, windows
       resume), ``resync`` and ``resets``
   * - DR-6
     - The ring test during traffic corrupted the test and the beams.
     - serious
     - Echoes are discarded from the next header on, the transform finishes
       its window, the FIFO drains, then RING_IDLE rises. Earlier ring
       accesses give SLVERR, and exit invalidates every slot.
     - bench run ``ring_test``
   * - DR-7
     - A ring access had no rule for a reset of the other domain, so the bus
       could hang or answer one access late.
     - serious
     - Request and acknowledge with a sequence bit. A core access outstanding
       or arriving during a core reset completes with SLVERR, and stale
       responses are discarded.
     - bench run ``resets`` (core reset 3 cycles after an AR, and an access in
       the first cycle after each reset)
   * - DR-8
     - cfg_clk's phase at the ports was taken as zero, so hold between the
       clocks passed in the block and failed in the chip.
     - serious
     - cfg_clk's edge must arrive 0 to 0.6 ns after core_clk's at every
       corner. The SDC gives the window as source latency in every mode, and
       the integration notes state it and the divider bypass in shift.
     - sign-off timing in func and shift with the window in the SDC, after
       routing. Run 011 timed it at every corner. Setup between the clocks
       is met, and hold of the ring read data from core_clk into cfg_clk
       (``u_csr_core/response_data`` to ``u_csr/ring_rdata_hi``) missed by
       up to 0.025 ns at fast, which the ECO stage repairs (run 012)
   * - DR-9
     - The south row fits only above 0.58 mm2 of cells.
     - minor
     - The floorplan script checks the bound and falls back to a pin corridor
       below it.
     - the floorplan stage and ``scripts/check_floorplan.py`` in CI
   * - DR-10
     - The cell estimate was low and did not support the lane rule.
     - minor
     - One sample per cycle in the alignment, and the first synthesis settles
       the lane count.
     - the first synthesis's cell count per unit in ``runs/``
   * - DR-11
     - Metal5 straps across the band fed nothing and spent router tracks.
     - minor
     - Metal5 straps only over the SRAMs, the band fed from TopMetal1 through
       stacked vias.
     - the grid stage (no Metal5 strap over the band), the router-region
       track report of run 008 (Metal5 at 32.4%), and sign-off's static IR
       drop in run 011, within the 3% limit on VDD and VSS

Second review
-------------

A second reading of the plan gave four more cases. Each has a directed test
in ``tests/directed/`` (``make directed``), first run on the frozen RTL.
Three held there. DR-12 and DR-13 are fixed in ``ring_ctrl`` and DR-14 in
``csr``, ``csr_core`` and ``reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - status
     - covered by
   * - DR-12
     - After a gap of 512 or more pulses, the headers are dropped as late
       until the tag wraps, and the first echo accepted then completes a
       window with 63 echoes from before the gap.
     - serious
     - fixed. ``ring_ctrl`` counts core_clk cycles from each header, and
       when the header gap of the specification passes without one, it
       invalidates every slot and the next header resynchronizes, whatever
       its tag.
     - the model tests ``test_long_gap_resynchronizes``,
       ``test_gap_after_tag_wrap_keeps_no_old_echo`` and
       ``test_gap_threshold_is_exact`` and the header gap part of the
       ring_ctrl unit bench pass, and the Murphi message model's
       ``header gap`` rule finds no error. The directed cases ``gap_600``
       (600 pulse periods of silence) and ``gap_threshold`` pass, and both
       fail on the frozen RTL. The sign-off bench ``gap_tb`` checks the gap
       to the cycle (see :doc:`verification`)
   * - DR-13
     - An echo eight places early (d = 9) resynchronizes the table, so the
       63 echoes already held are lost and ten windows do not open, although
       the order is within the eight-pulse reordering of the requirements.
     - serious
     - fixed. A header 1 to 9 ahead is accepted and becomes the newest, and
       only 10 to 511 ahead resynchronizes. The eight pulses it skips stay
       within the frontier's wait of 8, and the ring still fills at most 81
       of 96 slots.
     - ``early_by_eight`` passes (one resynchronization, no drop, ten
       windows), and so do the model test ``test_echo_eight_places_early``
       and the ring_ctrl unit bench. Both Murphi models find no error, but
       take longer than the five-minute limit of ``make model``
   * - DR-14
     - One reset asserted alone changes registers that the other, running
       domain samples without a synchronizer (``csr_core`` response flags
       and ``core_ring_idle``, and ``csr.ring_test`` into
       ``ring_ctrl``), so they can go metastable there. RING_ADDR,
       RING_WDATA and the request in ``csr`` had the same hazard.
     - serious
     - fixed. These registers clear on their own clock from a copy of their
       reset whose assertion also passes two plain flops, so the clear
       reaches the other domain as a timed launch. The RING_IDLE copy passes
       two flops after ``ring_idle``. The core ready flag keeps its
       asynchronous clear into the synchronizer in ``csr``, and ``csr_core``
       accepts no request while it is low, so an access outstanding at a
       core reset still ends with SLVERR.
     - ``clears_on_own_edge`` passes. With each reset asserted between
       clock edges, every change of those registers falls on an edge of
       their own clock. On the frozen RTL the same case fails because
       RING_TEST, RING_ADDR and RING_WDATA changed 15.8 ns after a cfg_clk
       edge.
       ``core_reset_ring_read`` and the bench run ``resets`` pass.
       Simulation cannot show metastability itself, and the crossings check
       needs a routed netlist and has not been run on this RTL.
   * - DR-15
     - Ring idle could rise with windows still pending or an echo half
       written, so test patterns would go out as beams or be overwritten.
     - serious
     - already handled. Entry empties the pending-window queue, and ring idle
       waits for the echo demultiplexer to finish the echo.
     - ``test_open_windows`` and ``test_paused_echo`` pass
   * - DR-16
     - The flow's routed timing did not predict sign-off. On run 017's final
       database the finish stage read +0.203 ns of setup at slow and
       sign-off +0.031 ns. The worst 200 setup endpoints at slow differed by
       up to 0.561 ns.
     - serious
     - fixed. The platform's ``setRC.tcl`` left a tenth of the kit's cut
       resistance in the database, and the flow did not scale capacitance
       by corner as sign-off does. ``flow/scripts/parasitics.tcl`` now
       gives every stage from placement on the same parasitics as sign-off,
       and the ECO repairs setup as well as hold on them.
     - run 018: the worst 200 endpoints of each check and corner agree
       within 36 ps (199 of 200 within 20 ps). Each later run records
       ``make correlation``.
   * - DR-17
     - Setup at slow was met by 31 ps in run 017, on ``frontier_slot[0]``
       to ``slot_state[87]`` in ``ring_ctrl``. A third of the path's 8.7 ns
       was spent in two fanout trees of sg13g2_buf_1 (1.5 ns and 1.4 ns),
       which no repair upsized because the flow read 0.46 ns of slack there.
     - moderate
     - fixed in the flow. The tree stage repairs setup with a 0.1 ns margin
       and the ECO with 0.12 ns, on the parasitics of DR-16.
     - runs 020 and 021 (``make signoff`` from an empty build): setup
       +0.471 ns at slow, and the path of run 017 has 0.815 ns
   * - DR-18
     - About 3,400 hold buffers, 5% of the logic. The largest group is scan
       data (1,513 in run 017). Most of those hops are not skewed on the
       routed database, but the tree stage added the buffers on its
       estimated arrivals and nothing takes them out later. The tree stage
       also estimated parasitics before it propagated the clocks, which
       leaves out the clock wires, and set the register branch and the SRAM
       taps on those arrivals, so no bank kept the planned lead and the SRAM
       input groups took 778 buffers.
     - moderate
     - fixed for the SRAM inputs in release 1.0, and for scan data and
       banks 3 and 4 in release 1.1 (of 1,646 hold buffers, 465 on scan data and
       12 at SRAM inputs,
       banks 0.84 to 1.07 ns of SRAM lead at slow, run 029). The
       tree stage propagates the clocks before it estimates, and each SRAM
       takes its clock from the point of its branch that gives the lead,
       derived in the specification (0.85 ns at slow). Scan data needed its
       buffers because the chains, stitched by location, crossed clock
       branches on 55% of their hops (run 022). Commit 72466f7 orders each
       chain along the clock branch of the flop before it, and legalizes the
       tree before the SRAM taps are chosen.
     - runs 018 and 019 (groups and leads at the tree stage). Run 020:
       3,176 hold buffers, 375 of them at SRAM inputs (778 in run 017), but
       the ECO buffered the clock pins of banks 0 and 1 after their hold
       repair and bank 1 missed hold by 7 ps. Run 021, with those pins
       buffered first (commit 458a3d0): 3,138 hold buffers, 337 at SRAM
       inputs, hold +0.054 ns at fast. Scan data keeps 1,603. Banks 3 and 4
       keep 0.46 to 0.48 ns of lead, because the tree stage times its taps
       before the clock buffers above those SRAMs are legalized (run 022).
       Run 023 (release 1.0) repeats run 021's figures. Run 024 (a871fdf):
       1,862 hold buffers, 527 on scan data and 86 at SRAM inputs, every bank
       0.78 to 1.01 ns ahead, hold +0.060 ns at fast, but sign-off's port
       skew failed on a chain tail in bank 4's slice (0.688 ns), which commit
       7c6e678 moves to an ungated flop. Run 025 (7c6e678, ``make signoff``
       from an empty build): SIGNOFF PASS, 1,879 hold buffers, 496 on scan
       data, every bank 0.78 to 1.03 ns ahead, hold +0.057 ns at fast.

Reset repair
------------

Three reset defects were found at the ports after release 1.0, the third by
reading the RTL, and each has a case in ``tests/directed/`` or a netlist check.
The repaired reset scheme (specification, Clocks and resets) was then reviewed
by working cases through the documents alone, edge by edge. DR-22 to DR-27 are
its findings that changed the RTL or the documents. Its remaining points were
wording, and went into the interface and integration notes.
DR-28 is a fault of the repaired scheme at the AXI4-Lite port, found by
working a cut transfer through the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - status
     - covered by
   * - DR-19
     - ``cfg_rst_n`` alone, with the core running. The first read after the
       release (ECHOES_ACCEPTED, accepted at cfg_clk edge 4) completes with
       SLVERR and RDATA 0, and STATUS reads 0x0, because csr's copy of the
       core ready flag was cleared by the cfg reset and refills only on
       edges 3 and 4.
     - serious
     - fixed. The ready synchronizer has no reset.
     - ``cfg_reset_first_access`` fails on 7b8d0cd and passes from dcd2e9c;
       signed off in run 029 (release 1.1)
   * - DR-20
     - A core reset during the ring test with a header held at the echo
       input through the release. The header taken at core_clk edge 4 is
       written into slot 0 over the test patterns, because ring_ctrl's copies
       of CONTROL.RING_TEST were cleared by the core reset and reloaded only on
       edges 3 and 4.
     - serious
     - fixed. The copies have no reset and follow CONTROL.RING_TEST in reset
       too.
     - ``ring_test_core_reset`` fails on 7b8d0cd and passes from dcd2e9c;
       signed off in run 029 (release 1.1)
   * - DR-21
     - A core reset that falls just before a core_clk edge during a RING_READ.
       The port 1 valid flag clears between edges and reaches
       ``response_valid`` but not the clock-gate enable of
       ``response_data``, so csr completes with OKAY and the previous word.
       A counter read can split the same way at its accept edge.
     - serious
     - fixed. Every register that feeds a register read by the other domain,
       or its clock-gate enable, clears from the synchronous copy or has no
       reset, in both domains, and csr completes a core access two cfg_clk
       cycles after taking the response, with OKAY only while the ready flag
       stayed high.
     - ``make cross-reset`` on the synthesized netlist (fails on 7b8d0cd's
       netlist, and on ``tests/fixtures/cross_reset_async.v``), and passes
       in the ``make signoff`` of runs 026 to 029. A zero-delay simulation cannot show the
       split itself.
   * - DR-22
     - A core reset after csr took the response. The synchronous copy clears
       ``response_valid`` and ``response_error`` before csr completes, so a
       completion that read them there would turn a finished read into SLVERR,
       or a refused read of bank 7 into OKAY.
     - moderate
     - fixed before the first full run (f1575c8). csr records the error bit
       when it takes the response and reads ``response_data``, which has no
       reset and holds still until the request falls.
     - ``core_reset_ring_read``, which failed on dcd2e9c and passes from
       f1575c8
   * - DR-23
     - The outcome of a core access outstanding at a core reset was SLVERR in
       the interface and "may be OKAY" in the specification.
     - moderate
     - fixed in the documents. The interface gives the window in which an
       access that csr took before the reset completes with OKAY.
     - bench run ``resets`` (its rule allows OKAY with the right data within
       three cfg_clk cycles of the reset) and ``core_reset_ring_read``
   * - DR-24
     - After a ``cfg_rst_n``, a stale response could match a new request if
       the sequence bit simply toggled.
     - none
     - no fault. The new request's bit is the complement of
       ``response_seq``, which csr_core loads at the accept, so a stale
       response never matches. The specification now says so.
     - ``clears_on_own_edge`` and bench run ``resets``
   * - DR-25
     - At power-up, ring_ctrl's copies of CONTROL.RING_TEST follow a register
       that is random until the cfg side's synchronous copy clears it, so a
       first header decided early could be discarded.
     - moderate
     - fixed in the integration rules. Both resets are asserted together
       after power-up for at least four cfg_clk cycles with both clocks
       running, so that CONTROL.RING_TEST is cleared before either releases.
     - ``make xcheck`` (four-state, both resets together): every control
       output known after the release
   * - DR-26
     - tready, tvalid and the AXI4-Lite handshake outputs fall as soon as
       their reset is asserted, between clock edges, where a neighbour could
       sample the fall as data.
     - moderate
     - fixed in the integration rules. The digitizer interface, the
       range-transform block and the AXI4-Lite master are reset by the same
       reset signals.
     - not testable in the block
   * - DR-27
     - A reset pulse shorter than two cycles of its clock can clear the
       logic on the asynchronous reset while the synchronous copy never
       asserts, so a core access can hang.
     - minor
     - the interface's resets table gives the minimum width as a requirement
       on the chip.
     - not tested; outside the stated use
   * - DR-28
     - A CONTROL or RING_WRITE write whose AWREADY and WREADY rose at edge
       k, with ``cfg_rst_n`` falling before edge k+1 and the master lowering
       its valids with it. The transaction state clears from the synchronous
       copy, so at edge k+1 it still took the write from the port without a
       handshake. The core domain saw RING_TEST for a few cycles and
       discarded its windows, or the ring word was written.
     - serious
     - fixed. csr records the handshake in a flag without reset and commits
       the access one edge later from copies of the word, data and strobes.
     - ``cfg_reset_cut_control_write`` and ``cfg_reset_cut_ring_write`` fail
       on 1477567 and pass from 8f262b9;
       signed off in run 029 (release 1.1)
