Lohr-DDP interface
==================

The block has an echo input (AXI4-Stream slave), a beam output (AXI4-Stream
master), both on core_clk, and an AXI4-Lite register port on cfg_clk. The data
formats are given in :doc:`specification`. This page gives every port and
register and the outcome wherever requests can meet on one address or
resource.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - function
   * - core_clk
     - in
     - 1
     -
     - south
     - 100 MHz datapath clock
   * - cfg_clk
     - in
     - 1
     -
     - south
     - 50 MHz register clock, 0 to 0.6 ns after core_clk
   * - core_rst_n
     - in
     - 1
     - async
     - south
     - core domain reset, active low
   * - cfg_rst_n
     - in
     - 1
     - async
     - south
     - cfg domain reset, active low
   * - test_mode
     - in
     - 1
     - static
     - south
     - resets bypass their synchronizers
   * - scan_en
     - in
     - 1
     - static
     - south
     - scan shift enable, clock gate test enable
   * - scan_in
     - in
     - 4
     - core_clk
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 4
     - core_clk
     - south
     - scan chain outputs
   * - s_axis_echo_tdata
     - in
     - 64
     - core_clk
     - west
     - header or two samples
   * - s_axis_echo_tvalid
     - in
     - 1
     - core_clk
     - west
     -
   * - s_axis_echo_tready
     - out
     - 1
     - core_clk
     - west
     -
   * - s_axis_echo_tuser
     - in
     - 1
     - core_clk
     - west
     - header beat
   * - s_axis_echo_tlast
     - in
     - 1
     - core_clk
     - west
     - last beat of a receive window
   * - m_axis_beam_tdata
     - out
     - 80
     - core_clk
     - east
     - two beams
   * - m_axis_beam_tvalid
     - out
     - 1
     - core_clk
     - east
     -
   * - m_axis_beam_tready
     - in
     - 1
     - core_clk
     - east
     -
   * - m_axis_beam_tlast
     - out
     - 1
     - core_clk
     - east
     - last beat of a window
   * - m_axis_beam_tuser
     - out
     - 8
     - core_clk
     - east
     - bit 7 first beat of a window, bits 6:0 range bin
   * - s_axil_awaddr
     - in
     - 12
     - cfg_clk
     - south
     -
   * - s_axil_awvalid, s_axil_awready
     - in, out
     - 1
     - cfg_clk
     - south
     -
   * - s_axil_wdata
     - in
     - 32
     - cfg_clk
     - south
     -
   * - s_axil_wstrb
     - in
     - 4
     - cfg_clk
     - south
     - byte enables
   * - s_axil_wvalid, s_axil_wready
     - in, out
     - 1
     - cfg_clk
     - south
     -
   * - s_axil_bresp
     - out
     - 2
     - cfg_clk
     - south
     - OKAY (0) or SLVERR (2)
   * - s_axil_bvalid, s_axil_bready
     - out, in
     - 1
     - cfg_clk
     - south
     -
   * - s_axil_araddr
     - in
     - 12
     - cfg_clk
     - south
     -
   * - s_axil_arvalid, s_axil_arready
     - in, out
     - 1
     - cfg_clk
     - south
     -
   * - s_axil_rdata
     - out
     - 32
     - cfg_clk
     - south
     -
   * - s_axil_rresp
     - out
     - 2
     - cfg_clk
     - south
     - OKAY (0) or SLVERR (2)
   * - s_axil_rvalid, s_axil_rready
     - out, in
     - 1
     - cfg_clk
     - south
     -

Registers
---------

Addresses are byte addresses. Registers in the cfg domain are served at any
time outside a cfg reset. Registers in the core domain are reached through the
register crossing. Byte enables apply to the cfg domain's read-write
registers. The event counters are 16 bits, read as zero-extended 32-bit
values, wrap at 65,536 and are cleared only by a core reset. An address that
is not listed completes with SLVERR, reads return zero and writes change
nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
     - function
   * - 0x000
     - ID
     - cfg
     - RO
     - 0x4C44_0001
     - block identifier and revision
   * - 0x004
     - CONTROL
     - cfg
     - RW
     - 0
     - bit 0 RING_TEST, other bits read as zero
   * - 0x008
     - STATUS
     - cfg
     - RO
     - 0 in core reset
     - bit 0 RING_IDLE, bit 1 CORE_READY (core domain out of reset). Both
       are read from the core domain, so cfg_rst_n alone does not clear
       them. RING_IDLE is low outside the ring test and falls on the fourth
       core_clk edge after CONTROL.RING_TEST clears, by a write or by a cfg
       reset.
   * - 0x00C
     - SCRATCH
     - cfg
     - RW
     - 0
     - 32-bit scratch register for bus tests
   * - 0x040
     - RING_ADDR
     - cfg
     - RW
     - 0
     - bits 12:10 bank, bits 9:0 row, other bits read as zero
   * - 0x044
     - RING_WDATA_LO
     - cfg
     - RW
     - 0
     - bits 31:0 of the ring write word
   * - 0x048
     - RING_WDATA_HI
     - cfg
     - RW
     - 0
     - bits 63:32 of the ring write word
   * - 0x04C
     - RING_RDATA_HI
     - cfg
     - RO
     - 0
     - bits 63:32 of the last ring read that completed with OKAY
   * - 0x050
     - RING_WRITE
     - core
     - WO
     -
     - a write stores {RING_WDATA_HI, RING_WDATA_LO} at RING_ADDR, the data
       written is ignored
   * - 0x054
     - RING_READ
     - core
     - RO
     -
     - a read returns bits 31:0 of the word at RING_ADDR and loads
       RING_RDATA_HI
   * - 0x080
     - ECHOES_ACCEPTED
     - core
     - RO
     - 0
     - headers accepted and written
   * - 0x084
     - ECHOES_DROPPED
     - core
     - RO
     - 0
     - headers dropped as duplicate, late or locked
   * - 0x088
     - DROPPED_LOCKED
     - core
     - RO
     - 0
     - headers dropped because their slot was locked
   * - 0x08C
     - RESYNCS
     - core
     - RO
     - 0
     - resynchronizations
   * - 0x090
     - WINDOWS_OPENED
     - core
     - RO
     - 0
     - windows opened
   * - 0x094
     - WINDOWS_DONE
     - core
     - RO
     - 0
     - windows whose last beat was accepted
   * - 0x098
     - ECHOES_TRUNCATED
     - core
     - RO
     - 0
     - accepted echoes that ended before 128 samples were kept
   * - 0x09C
     - ECHOES_DISCARDED
     - core
     - RO
     - 0
     - echoes discarded during the ring test
   * - 0x0A0
     - WINDOW_CYCLES
     - core
     - RO
     - 0
     - cycles of the last finished window, first ring read to acceptance of
       its last beat, 32 bits
   * - 0x0A4
     - WINDOW_CYCLES_MAX
     - core
     - RO
     - 0
     - the largest WINDOW_CYCLES since core reset, 32 bits

A write to a read-only register or a read of RING_WRITE completes with OKAY
and has no effect (the read returns zero). A core-domain address, a read-only
one included, completes with SLVERR while STATUS.CORE_READY is low. A ring
access (RING_WRITE or RING_READ) completes with SLVERR while STATUS.RING_IDLE
is low, or when RING_ADDR holds a bank above 5.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI4-Lite write and read valid in the same cycle
     - when idle, the slave takes the write if AWVALID and WVALID are both
       high, and the read only if neither is, and finishes the one that it
       took first
   * - AW before W, or W before AW
     - the slave waits for both and accepts them in the same cycle
   * - two writes to one register
     - served in order, the later value stays
   * - a write and a read of one register in the same cycle
     - the write is served first, so the read returns the new value
   * - ring test set while an echo is being received
     - that echo is written, echoes from the next header on are discarded
   * - ring test set while a window is transformed
     - the window finishes and its beams are sent, pending windows are
       discarded
   * - ring access before RING_IDLE
     - SLVERR, the ring is not touched
   * - ring test cleared
     - every slot is invalidated, the next header resynchronizes
   * - an echo whose slot lies in the lock span
     - the echo is dropped and counted in ECHOES_DROPPED and DROPPED_LOCKED
   * - a window opens in the cycle of a header decision
     - the window's slots are locked for that decision
   * - ring write and transform read on one bank
     - the read goes, the write waits in the FIFO (at most two cycles)
   * - core_rst_n asserted with a core access outstanding
     - SLVERR, with BVALID or RVALID rising on the third cfg_clk edge after
       the fall at the latest. An access whose response was taken on a
       cfg_clk edge before the fall completes as it would without the
       reset, with the values from before it, by the second edge. Each count
       is one edge more when the fall meets the first edge's setup window.
       A RING_WRITE that completes with SLVERR may still have written its
       word.
   * - core access while the core domain is in reset
     - SLVERR, cfg registers stay readable and writable
   * - cfg_rst_n asserted with a core access outstanding
     - the response is discarded when it arrives. The core side finishes the
       access with the RING_ADDR and RING_WDATA values that it captured when
       it accepted the request, so clearing them does not change the access.
   * - cfg_rst_n asserted during an access
     - a write or read handshaken on a cfg_clk edge before the fall takes
       effect on the next edge but gets no response. An access whose ready
       outputs were high when the reset fell has no handshake and changes
       nothing. Where the fall meets the setup window of the handshake edge,
       whether that access takes effect is undefined, as it is for the
       master.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - core_rst_n asserted
     - every core_clk register is cleared (slots, windows, FIFO, transform,
       output buffer and counters) except the core side's copies of
       CONTROL.RING_TEST, which follow that register. s_axis_echo_tready and
       m_axis_beam_tvalid fall as soon as core_rst_n is asserted, between
       clock edges, and stay low until the release. The ring keeps its
       contents, except words not yet written and the word being written
       when the reset arrives.
   * - core_rst_n released
     - the core domain starts two core_clk cycles later. Counted from the
       first rising core_clk edge after the release, s_axis_echo_tready rises
       after the third edge, so the first beat is taken at the fourth (one
       edge later when the release meets the first edge's setup window).
       STATUS.CORE_READY rises at most two cfg_clk cycles after the core
       domain starts. The first header resynchronizes unless the ring test is set.
       A core reset during the ring test leaves the test in force from the
       first header after the release, and STATUS.RING_IDLE rises again two
       core_clk edges after s_axis_echo_tready, without a new CONTROL write.
   * - cfg_rst_n asserted
     - every cfg_clk register is cleared except the cfg side's copy of the
       core ready flag. Every AXI4-Lite ready and valid output falls as soon
       as cfg_rst_n is asserted, between clock edges, and the port refuses
       transfers. CONTROL.RING_TEST is cleared, so a running ring test
       ends.
   * - cfg_rst_n released
     - counted from the first rising cfg_clk edge after the release, the
       AXI4-Lite ready signals rise after the third edge, so the first
       transfer can complete at the fourth. They rise one edge later when the
       release meets the first edge's setup window, in which case the two
       synchronizers can also release one edge apart. A core-domain access in
       that transfer completes normally (STATUS.CORE_READY reads 1).
   * - core_rst_n or cfg_rst_n held low for less than two cycles of its own
       clock, or while that clock is stopped
     - not allowed. The chip must hold each reset low for at least two
       cycles of its own clock while that clock runs. A shorter pulse can
       clear the registers on the asynchronous reset while the synchronous
       copy of the reset never asserts. After such a core_rst_n pulse during
       a ring write, the core side keeps waiting for that write, and every
       later core access hangs until the next core reset of full width.
   * - test_mode high
     - both resets reach the registers directly
