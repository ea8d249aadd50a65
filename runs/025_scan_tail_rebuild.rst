025 Rebuild with the chain tails on the ungated clock net
=========================================================

``make signoff SIGNOFF_JOBS=12`` in a fresh clone of commit 7c6e678 with an
empty ``build/``, the flow on 12 threads, started at 14:54. It carries the
flow changes of run 024 and ends each scan chain on a flop of the ungated
clock net.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time, s
     - result
   * - synthesis, floorplan, grid, placement
     - 255 + 2 + 4 + 252
     - chain tails ``s_axis_echo_tready`` and ``memory_enable_q`` of banks 3
       to 5; 2,679 of 10,665 consecutive scan flops on different clock nets
       (25.1%), 237.6 mm of scan wire
   * - tree
     - 20 + 707
     - setup -0.064 ns at slow; SRAM leads at slow 0.853, 0.872, 0.920,
       0.921, 0.878 and 0.947 ns
   * - global route
     - 838
     - setup -0.330 ns at slow after repair, no overflow, Metal2 84.9% in the
       router region
   * - detailed route
     - 2,093
     - no violation. Extraction: setup +0.355 ns at slow, hold -0.102 ns at
       slow and -0.177 ns at fast, 168 hold endpoints
   * - ECO, first round
     - 39 + 2,097
     - 2 clock pins buffered first, 64 buffers for slew, 390 hold buffers
   * - ECO, second round
     - 40 + 1,367
     - before it: hold +0.049 ns at fast (setup -0.881 ns on the ``scan_en``
       paths that sign-off holds constant). 1 clock pin buffered, 4 buffers
       for slew, 23 hold buffers
   * - finish and GDS
     - 152 + 18
     - flow extraction: setup +0.078 ns at slow (``scan_en`` paths), hold
       +0.129 ns at slow and +0.056 ns at fast

.. code-block:: text

   make hold-report, run 025 final database
   group                                tree   groute      eco     eco2    total
   core_clk and cfg_clk crossings        336        4       60        0      400
   input ports                           246        9       20        5      280
   other registers                       252       93      170       12      527
   output ports                           41        1       16        2       60
   scan data                             352       56       86        2      496
   sram bank 0 inputs                     14        0        0        0       14
   sram bank 1 inputs                      2        0        0        0        2
   sram bank 2 inputs                     60        0       10        1       71
   sram bank 4 inputs                      0        0       28        1       29
   total                                                                    1879

SRAM clock lead at slow / fast on the final database (clock report), banks 0
to 5: 0.782 / 0.326, 1.032 / 0.446, 0.869 / 0.383, 0.958 / 0.419,
0.839 / 0.363 and 0.954 / 0.419 ns.

``make signoff`` ended at 17:53 (2 h 59 min) with exit status 0:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 716 s
   PASS  drc          3 of 3 items passed, 1721 s
   PASS  lvs          10 of 10 items passed, 1744 s
   SIGNOFF PASS lohr_ddp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   exit 0

Every own check passed: ``check-lef`` 6 of 6, ``check-liberty``, ``xcheck``,
scan shift through the four chains (2,844 cycles), ``check-floorplan-final``
7 of 7, track use 84.9% on Metal2, the IR feed points, the clock report, the
hold report and the correlation. ``runs/signoff.csv`` keeps the release's
figures; this run's are below (``build/signoff/lohr_ddp/report.json``).

.. list-table:: Sign-off, run 023 (release 1.0), run 024 and run 025
   :header-rows: 1

   * - figure
     - run 023
     - run 024
     - run 025
   * - setup, func, slow / typ / fast, ns
     - +0.471 / +2.734 / +3.415
     - +0.459 / +2.739 / +3.418
     - +0.343 / +2.697 / +3.427
   * - setup, shift, slow / fast, ns
     - +2.529 / +7.457
     - +2.459 / +7.431
     - +3.472 / +7.707
   * - hold, func and shift, slow / typ / fast, ns
     - +0.159 / +0.094 / +0.054
     - +0.130 / +0.091 / +0.060
     - +0.129 / +0.091 / +0.057
   * - port registers against the mean arrival
     - 0.261 ns
     - 0.688 ns, failed
     - 0.254 ns
   * - hold buffers, of which scan data and SRAM inputs
     - 3,138, 1,603, 337
     - 1,862, 527, 86
     - 1,879, 496, 116
   * - cell area, placed cells
     - 1,529,389 um2, 86,981
     - 1,510,328 um2, 85,829
     - 1,510,430 um2, 85,855
   * - clock skew, latency, slew at typical
     - 1.335 ns, 4.775 ns, 93 ps
     - 1.300 ns, 4.746 ns, 110 ps
     - 1.323 ns, 4.762 ns, 113 ps
   * - IR drop, power at the workload's activity
     - 2.34 mV, 61.80 mW
     - 2.37 mV, 61.84 mW
     - 2.39 mV, 61.91 mW
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass

.. code-block:: text

   make correlation, final database
   check        corner  ends missing signoff wns  flow wns mean diff max |diff|  within
   setup        slow     200       0       0.343     0.078     0.011      0.174     187
   setup        fast     200       0       3.427     3.482     0.005      0.055       0
   hold         slow     200       0       0.129     0.129     0.000      0.000     200
   hold         fast     200       0       0.057     0.056    -0.000      0.001     200

Setup at slow meets the aim of +0.10 ns with +0.343 ns, 128 ps less than the
release; hold at fast meets +0.05 ns with +0.057 ns. The setup correlation
at slow is worse than the release's (13 of the worst 200 endpoints over
20 ps apart, the largest 174 ps), and setup at fast is up to 55 ps apart on
its worst 200; neither was traced in this session. Both runs' causes of
hold buffers are fixed: 1,879 in all, 496 on scan data.
