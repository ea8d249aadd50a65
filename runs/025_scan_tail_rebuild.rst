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
