021 Release rebuild
===================

``make signoff SIGNOFF_JOBS=12`` ran in a fresh clone of commit 778c46d with an
empty ``build/``, the flow on 12 threads. It carries the ECO fix of 458a3d0
(slow clock pins buffered first and at the pin) and the early timing models.
It started at 05:56, the flow reached GDS at 08:28, and the sign-off verdict
came at 09:23.

.. code-block:: text

   SIGNOFF PASS lohr_ddp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: failed: check-liberty
   make: *** [Makefile:71: signoff] Error 1

Every database up to detailed routing is byte for byte that of run 020, since
no input of those stages changed. The ECO is the first stage that differs.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time, s
     - result
   * - synthesis, floorplan, grid, placement
     - 347 + 3 + 5 + 342
     - as run 020
   * - tree
     - 25 + 607
     - as run 020
   * - global route
     - 1,057
     - as run 020, no overflow, Metal2 85.3% in the router region
   * - detailed route
     - 2,632
     - as run 020, no violation
   * - ECO, first round
     - 30 + 2,025
     - before it: setup +0.436 ns, hold -0.118 ns. 3 clock pins buffered
       first, 51 buffers for slew, 306 hold buffers on 489 endpoints, 502
       cells added or changed, 3,357 nets routed again, 40 diodes
   * - ECO, second round
     - 34 + 1,858
     - before it: hold -0.025 ns at fast, one endpoint (setup -1.605 ns on
       the ``scan_en`` paths that sign-off holds constant). No clock pin
       buffered, 5 cells resized, 103 hold buffers, 2,513 nets routed again
   * - finish and GDS
     - 136 + 22
     - flow extraction: setup +0.069 ns at slow (``scan_en`` paths), hold
       +0.159 ns at slow and +0.055 ns at fast

The bank 1 SRAM clock came 0.21 ns later after each ECO round of run 020. Here
it was buffered once, at the pin and before the hold repair, and the second
round buffered no clock pin. Bank 1's SRAM inputs took 20 hold buffers, where
run 020's took 58, and its lead at slow is 0.890 ns.

Timing models
-------------

``check-liberty`` failed in this run because no model had been written: the
views rule listed the models through a corner list that ``flow.mk`` set only
after the rule, and make expands prerequisites as it reads them. Commit
6824781 sets the list first. ``make views check-liberty`` at that commit, in
the same clone on the same build, wrote the six models (late and early at
each corner) and rebuilt nothing else, since no other view's input changed.
The check then passed:

.. code-block:: text

   corner ports  figure   count    worst      flat    model  port
   slow   input  hold       141  -0.0182    0.4721   0.4539  s_axis_echo_tdata[14]
   slow   output hold       136   0.0176    0.6675   0.6851  s_axis_echo_tready
   fast   input  hold       141  -0.0153    0.1345   0.1192  s_axis_echo_tdata[10]
   fast   output hold       136   0.0154    0.2299   0.2453  s_axis_echo_tready
   liberty check: PASS

Sign-off against runs 017 and 020
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 017
     - run 020
     - run 021
   * - setup, func, slow / typ / fast, ns
     - +0.031 / +2.604 / +3.426
     - +0.471 / +2.734 / +3.415
     - +0.471 / +2.734 / +3.415
   * - setup, shift, slow / fast, ns
     - +2.187 / +7.350
     - +2.540 / +7.461
     - +2.529 / +7.457
   * - hold, func, slow / typ / fast, ns
     - +0.182 / +0.117 / +0.049
     - -0.007 / +0.000 / -0.001
     - +0.159 / +0.094 / +0.054
   * - hold, shift, slow / fast, ns
     - +0.182 / +0.049
     - -0.007 / -0.001
     - +0.159 / +0.054
   * - hold buffers
     - 3,440
     - 3,176
     - 3,138
   * - of which SRAM inputs
     - 778
     - 375
     - 337
   * - logic cells, cell area
     - 61,098, 1,529,427 um2
     - 61,098, 1,530,056 um2
     - 61,098, 1,529,390 um2
   * - clock skew, latency, slew
     - 1.145 ns, 4.260 ns, 126 ps
     - 1.340 ns, 4.776 ns, 93 ps
     - 1.335 ns, 4.775 ns, 93 ps
   * - Metal2 track use, router region
     - 85.2% (run 016)
     - 85.3%
     - 85.3%
   * - IR drop, worst rail
     - 0.20%
     - 0.20% (2.35 mV)
     - 0.20% (2.34 mV)
   * - power at the workload's activity, typical
     - 61.48 mW
     - 61.82 mW
     - 61.80 mW
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
   * - coverage, mutants
     - 98.9% / 96.4%, 29 of 30 / 18 of 20
     - 98.9% / 98.2%, 29 of 30 / 18 of 20
     - 98.9% / 98.2%, 29 of 30 / 18 of 20

Setup at slow (+0.471 ns) meets the aim of +0.10 ns, and hold (+0.054 ns at
fast, on ``u_csr/scratch[18]``) the aim of +0.05 ns.

.. list-table:: SRAM clock lead at slow / fast, ns, final database (clock report)
   :header-rows: 1

   * - bank
     - run 017
     - run 020
     - run 021
   * - 0
     - 0.731 / 0.297
     - 0.576 / 0.213
     - 0.819 / 0.334
   * - 1
     - -0.206 / -0.121
     - 0.718 / 0.305
     - 0.890 / 0.373
   * - 2
     - 0.271 / 0.131
     - 0.876 / 0.382
     - 0.876 / 0.382
   * - 3
     - 0.124 / 0.058
     - 0.480 / 0.207
     - 0.480 / 0.207
   * - 4
     - 0.347 / 0.151
     - 0.455 / 0.191
     - 0.455 / 0.191
   * - 5
     - 0.049 / 0.009
     - 0.905 / 0.385
     - 0.904 / 0.384

Banks 3 and 4 keep the loss that run 022 traces to the tree stage.

.. code-block:: text

   make hold-report, run 021 final database
   group                                tree   groute      eco     eco2    total
   core_clk and cfg_clk crossings        343        3       23        0      369
   input ports                           250        8       22        0      280
   other registers                       229       98      157        5      489
   output ports                           41        0       17        2       60
   scan data                            1129      247      215       12     1603
   sram bank 0 inputs                     11        0        0       63       74
   sram bank 1 inputs                      0        0        0       20       20
   sram bank 2 inputs                     71        1        0        0       72
   sram bank 3 inputs                     91        0        4        0       95
   sram bank 4 inputs                     65        0        7        1       73
   sram bank 5 inputs                      0        3        0        0        3
   total                                                                    3138

.. list-table:: Flow against sign-off, worst 200 endpoints of each check (make correlation, final database)
   :header-rows: 1

   * - check and corner
     - max difference
     - within 20 ps
   * - setup slow
     - 0.051 ns
     - 199
   * - setup fast
     - 0.022 ns
     - 0
   * - hold slow
     - 0.000 ns
     - 200
   * - hold fast
     - 0.001 ns
     - 200

The 200 worst setup endpoints at fast are output ports with 3.4 ns of slack,
which the flow reads 20 to 22 ps apart from sign-off. This was not traced.

The other own checks passed: four-state, scan shift through chains of 2,667
to 2,668 flops, floorplan 7 of 7, ``check-lef`` 6 of 6, track use 85.3% on
Metal2, the IR feed points and the clock report.

Release bars
------------

``signoff run signoff/lohr_ddp.toml --release --out build/signoff/release -j
10`` ran at commit 6824781 on the same build, beside ``make views
check-liberty``. It took 38 minutes.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 156 s
   PASS  mutants      2 of 2 items passed, 1214 s
           note: survivor 3 (all): rtl/ring_ctrl.sv:332: '!header_valid && !resync_pending' inverted, in the logic of u_ring_ctrl.gap_expired
           note: survivor 109 (control): rtl/csr_core.sv:249: bit 22 of 'cycle + 32'd1' stuck at 1, in the logic of u_csr_core.cycle (Yosys's $add, pin Y, bit 22 of 32)
   SIGNOFF PASS lohr_ddp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The main testbench alone covers 98.9% of lines and 98.2% of branches and
catches 28 of 30 mutants and 17 of 20 in control logic. Mutants 3 and 109
are caught only by the extra benches, which a release does not count. The
kit's extra DRC rules were not run, since the block has over 10,000 cells.
