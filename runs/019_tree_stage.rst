019 Tree stage on sign-off parasitics
=====================================

The tree and global-route stages were run from one placement (the place
stage at commit 5ecb88f, 4 threads) with three versions of the tree stage,
each in a folder of its own, to judge the changes of DR-16 to DR-18 before
the full run. All three use the parasitics of run 018 and a setup margin of
0.1 ns at the tree stage.

A first attempt set the SRAM taps to 0.49 to 0.65 ns ahead at slow, by the
stage's own print, yet its clock report at the end read 0.15 to 0.70 ns.
Bank 0's tap, timed once connected, came out later than the chain end it
replaced. The arrivals of the step lacked the clock wires, because the stage
estimated the parasitics before it propagated the clocks (bank 0's
``A_CLK`` 3.81 ns against 4.98 ns on one database). The register branch and
the cfg_clk branch were balanced on the same arrivals. The delay cell that
the register branch then took overshot by 0.58 ns, and a cell that leaves the
mean further from the target is now taken out again.

.. code-block:: text

   u_ring_router/gen_bank\[0\].u_slice.u_sram: clock 1.008 ns ahead of its slice at slow
   u_ring_router/gen_bank\[3\].u_slice.u_sram: clock 0.911 ns ahead of its slice at slow
   cfg_clk: 5 delay cells, -0.272 ns from the target at slow

.. list-table:: Tree and global-route stages, commit 31d26b3 flow on one placement
   :header-rows: 1

   * - figure
     - run 016 (old tree stage)
     - lead 0.6 ns
     - lead 0.85 ns (kept)
   * - SRAM lead at slow after the tree stage, banks 0 to 5, ns
     - not recorded (run 017 final: 0.73, -0.21, 0.27, 0.12, 0.35, 0.05)
     - 0.62 to 0.69 at the step
     - 0.91, 0.96, 0.92, 0.48, 0.47, 0.92
   * - cfg_clk mean after core_clk mean at slow, ns
     - -0.346
     - 0.055
     - 0.054
   * - hold buffers, tree stage
     - 2,338
     - 2,422
     - 2,230
   * - of which SRAM inputs
     - 598 (run 017)
     - 448
     - 241
   * - of which scan data
     - 915 (run 017)
     - 1,106
     - 1,129
   * - hold buffers, global route
     - 162
     - 2
     - 111
   * - setup WNS after the tree, slow, ns
     - +0.009
     - +0.009
     - +0.009
   * - setup WNS at global route, slow, ns
     - -0.179 (old parasitics)
     - -0.238
     - -0.290
   * - hold WNS at global route, fast, ns
     - -0.068
     - -0.021
     - -0.012
   * - global-route overflow
     - 0
     - 0
     - 0
   * - Metal2 track use in the router region
     - 85.2%
     - not read
     - 85.3%

Run 016's figures are from its own parasitics, which were a tenth of the cut
resistance and nominal capacitance, so its setup and hold read better than
those of the later columns on the same paths. The lead of 0.85 ns is the
specification's (SRAM clock), from the data pins' 1.05 ns input hold at slow.
Banks 3 and 4 are at 0.47 and 0.48 ns after the stage's repairs, against 0.91
and 0.86 ns at the step. That loss was not traced.

A third version left hold to the global-route stage. Its repair there found
1,985 endpoints and had not finished after 15 minutes, so it was stopped.
CTS's ``-balance_levels`` was tried for the skew between gated and free
branches and is obsolete in this OpenROAD (CTS-0132). The scan-data group,
the largest, is left as run 018 describes it: the spread of the core_clk
sinks stays at 0.63 ns at fast (1.16 ns at slow), mostly between gated
branches of different sizes, and the tree stage repairs hold on its
estimates.

The global route at -0.29 ns passed the stage's old limit of -0.3 ns by
10 ps only, on the slower parasitics, and another thread count gives another
result. The limit is now -0.5 ns (commit 31d26b3), because the ECO now repairs
setup on the routed extraction. The recovery path from ``u_core_reset`` heads
the report but has 2.1 ns to spare.
