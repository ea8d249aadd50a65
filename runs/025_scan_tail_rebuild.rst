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
