026 Reset repair laid out
=========================

The three reset repairs of the RTL (commits dcd2e9c and f1575c8) were laid
out once, with ``make signoff SIGNOFF_JOBS=12`` in a fresh clone with an empty
``build/``, the flow on 12 threads. The first command, at f1575c8 (started
05:04), stopped in the global-route stage. The incremental route after
repair ended with GRT-0116, although the first route of the same stage had
no overflow:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          2833722        633531           22.36%             0 /  0 /  0
   ...
   [INFO RSZ-0040] Inserted 254 buffers.
   [INFO RSZ-0051] Resized 228 instances: 228 up, 0 up match, 0 down, 0 VT
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The incremental route wrote no congestion report, and the database kept
after the failure holds no congestion markers, so where it overflowed was not
found. Commit 910e45c makes the stage keep that database and route every net
again when the incremental route fails. ``make signoff`` was then run again
at 910e45c in the same clone and build (started 05:51). Synthesis,
floorplan, grid, placement and the tree were kept, because their inputs were
unchanged by content, and the flow restarted at global route, where the full
route after the failed incremental one ended with no overflow (22.41% of the
resources used).

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time, s
     - result
   * - synthesis, floorplan, grid, placement
     - 381 + 5 + 8 + 383
     - 1,003,897 um2 of synthesized cells, 46.0% utilization at floorplan;
       setup -0.37 ns at slow after placement. ``make cross-reset`` on the
       synthesized netlist: PASS, 13 registers, 155 flops
   * - tree
     - 24 + 941
     - setup -0.169 ns at slow, hold +0.030 ns at fast; 1,113 hold buffers
   * - global route (second command)
     - 1,156
     - setup -0.825 ns at slow before repair, -0.633 ns after; the
       incremental route failed, the full route had no overflow; Metal2
       84.7% in the router region
   * - detailed route
     - 2,470
     - no violation, no antenna. Extraction: setup +0.309 ns at slow, hold
       -0.175 ns at fast
   * - ECO, first round
     - 32 + 2,707
     - 1 clock pin buffered, 43 buffers for slew, 575 hold buffers
   * - ECO, second round
     - 30 + 2,185
     - 6 buffers for slew, 44 hold buffers
   * - finish and GDS
     - 175 + 23
     - flow extraction: setup +0.306 ns at slow, hold +0.131 ns at slow and
       +0.029 ns at fast

.. code-block:: text

   make hold-report, run 026 final database
   group                                tree   groute      eco     eco2    total
   core_clk and cfg_clk crossings        284        8       56        0      348
   input ports                           251       12       15        7      285
   other registers                       207       63      194        4      468
   output ports                           42        6       24        3       75
   scan data                             319       56      201       26      602
   sram bank 0 inputs                      1        0        0        0        1
   sram bank 2 inputs                      0        0        0       63       63
   sram bank 3 inputs                     30        0       34        0       64
   sram bank 5 inputs                      0        0       51        1       52
   total                                                                    1958

SRAM clock lead at slow / fast on the final database (clock report), banks 0
to 5: 0.962 / 0.423, 1.046 / 0.447, 0.797 / 0.349, 0.781 / 0.346,
0.937 / 0.410 and 0.834 / 0.362 ns.

Every own check of ``make signoff`` passed: ``check-lef`` 6 of 6,
``check-liberty``, ``xcheck``, ``cross-reset`` (13 registers, 155 flops),
scan shift through the four chains (2,846 cycles), ``check-floorplan-final``
7 of 7, track use 84.7% on Metal2, the IR feed points, the clock report, the
hold report and the correlation. The command itself ended at 09:37 with
SIGNOFF FAIL on two checks:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 481 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_ring_router/port0_clk/X 16 (at most 8)
   FAIL  rtl          4 of 6 items passed, 1940 s
           fail outputs: 1 of 132 outputs differ from the RTL: s_axil_awready
           fail registers: 782 of 10671 registers' next states differ from the RTL: u_ring_router.port0_valid, u_ring_router.port1_bank[0], u_csr.s_axil_arready, u_csr.s_axil_bvalid, u_csr.s_axil_rvalid and 777 more
   SIGNOFF FAIL lohr_ddp (not signed off): 27 passed; failed: rtl, electrical; not applicable: frozen, rebuilt, levels, faults, record

The fanout miss is one clock buffer of the tree stage, the root of the gated
clock of ``read0_data`` (64 flops), which drives 16 sinks. Run 025 built no
such buffer. An ECO that splits its load was not run in this session.

The rtl check pairs registers by name. Its points list (``rtl/points.txt``)
starts from registers that it could not pair: the three flops of ``csr``'s
state, which synthesis recoded without names (``u_csr._1523_`` to
``_1525_``), ``s_axil_awready``, which synthesis merged with
``s_axil_wready`` because both load the same value, and ``port0_valid`` and
``port1_bank`` of ``ring_router``, named as whole vectors on one side and as
bits on the other. Two points are reported as different and 117 as
undecided; the other 780 are unmatched. In the same command ``equiv`` (final
against synthesized netlist) passed 6 of 6 and ``gatesim`` passed all 24
runs on both netlists, so the bench sees no difference at the ports. Whether
any of the 782 is a real difference was not traced. Both misses stand in
``signoff/pending``.

.. list-table:: Sign-off, run 025 and run 026
   :header-rows: 1

   * - figure
     - run 025
     - run 026
   * - setup, func, slow / typ / fast, ns
     - +0.343 / +2.697 / +3.427
     - +0.323 / +2.585 / +3.338
   * - setup, shift, slow / fast, ns
     - +3.472 / +7.707
     - +2.719 / +7.455
   * - hold, func and shift, slow / typ / fast, ns
     - +0.129 / +0.091 / +0.057
     - +0.131 / +0.092 / +0.047
   * - port registers against the mean arrival
     - 0.254 ns
     - 0.222 ns
   * - hold buffers, of which scan data and SRAM inputs
     - 1,879, 496, 116
     - 1,958, 602, 180
   * - cell area, placed cells, logic cells
     - 1,510,430 um2, 85,855, 61,098
     - 1,516,831 um2, 86,564, 61,407
   * - clock skew, latency (slow), slew at typical
     - 1.323 ns, 4.762 ns, 113 ps
     - 1.317 ns, 4.825 ns, 95 ps
   * - IR drop, power at the workload's activity
     - 2.39 mV, 61.91 mW
     - 2.38 mV (0.198%), 61.66 mW
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - lines, branches, mutants (all benches), control mutants
     - not recorded
     - 99.1%, 98.5%, 29 of 30, 18 of 20

Hold at fast is +0.047 ns, 3 ps short of the +0.05 ns aim, on a removal
check of ``cfg_rst_n``'s synchronized reset at ``s_axil_arready``, one of
the handshake flops that the repair put on the asynchronous reset. The limit
(no negative slack) is met.

.. code-block:: text

   make correlation, final database
   check        corner  ends missing signoff wns  flow wns mean diff max |diff|  within
   setup        slow     200       0       0.323     0.306    -0.001      0.060     197
   setup        fast     200       0       3.338     3.401     0.006      0.063       0
   hold         slow     200       0       0.131     0.131     0.000      0.000     200
   hold         fast     200       0       0.047     0.029     0.001      0.019     200

Setup at fast is 63 ps apart at most, on endpoints with 3.3 ns of slack, as
in runs 023 and 025 (the SDC helper's reference pin over two loaded corners);
setup at slow is within 20 ps on 197 of 200. The routed picture of this
database is ``doc/images/routed_026.png`` (``make final-picture``).
