024 Scan chains on clock branches, and the tree legalized before the SRAM taps
==============================================================================

Two flow changes after release 1.0 take up the causes that run 022 found for
most of the hold buffers and for the lost lead of banks 3 and 4:

- ``flow/scripts/scan_stitch.tcl`` (commit 72466f7) orders each chain from
  its ``scan_in`` port by nearest neighbour, but stays on the clock branch of
  the flop before (the net at its clock pin: a clock gate's output or the
  clock's ungated net) while a flop of that branch lies within three times
  the nearest distance plus 20 um. Chains keep their strips, lengths, domain
  order and lockup latches. Before, each strip was ordered by location alone
  (north through its west half, south through its east half).
- ``flow/scripts/cts.tcl`` (commit 72466f7) runs ``detailed_placement`` on
  the tree before its first estimate, so the clock buffers that the tree
  builder leaves off the rows above the SRAMs of banks 3 and 4 are moved
  next to their sinks before the SRAM taps and the first repair are timed.

Trial at the tree stage
-----------------------

``place.tcl``, ``clock_tree.tcl`` and ``cts.tcl`` of the changed flow ran on
3 threads from run 023's ``3_pdn.odb``, in a scratch build folder, beside run
023. Placement took 228 s and the tree stage 30 + 651 s. The hold buffers at
the tree stage come from ``flow/scripts/hold_buffers.tcl`` on ``5_cts.odb``
with placement estimates, and the pairs across clock nets from the chain
order in ``scan_chains.txt`` against the clock net of each flop in
``4_place.odb``.

.. list-table:: Tree stage, run 023 against the trial
   :header-rows: 1

   * - figure
     - run 023 (12 threads)
     - trial (3 threads)
   * - consecutive scan flops on different clock nets
     - 5,877 of 10,665 (55.1%)
     - 2,676 (25.1%)
   * - scan wire, Manhattan between consecutive flops
     - 216.0 mm
     - 235.9 mm
   * - hold buffers at the tree stage
     - 2,230
     - 1,290
   * - of which scan data
     - 1,129
     - 329
   * - of which SRAM inputs, banks 0 to 4
     - 11, 0, 75, 90, 65
     - 16, 2, 61, 0, 0
   * - SRAM lead at slow, banks 0 to 5, ns (clock report)
     - 0.911, 0.957, 0.924, 0.481, 0.469, 0.915
     - 0.853, 0.872, 0.920, 0.921, 0.878, 0.949
   * - setup at slow, ns
     - +0.009
     - -0.099 (2 endpoints, FFT stage 1)

Full run
--------

``make signoff SIGNOFF_JOBS=12`` started at 11:47 in a fresh clone of
72466f7 with an empty ``build/`` (the flow on 12 threads, beside run 023 and
its release bars). Global route stopped it at 12:54:

.. code-block:: text

   Error: groute.tcl, 62 setup WNS -0.540 ns at the slow corner is below -0.5 ns, so the route is not started

The path is ``u_fft/u_stage1.delay_line[0][21]`` to ``delay_line[0][639]``,
inside FFT stage 1. Its launch leaf hangs behind a long-wire buffer
(``wire18445``, 0.394 ns) and clocks 1.1 ns after the capture leaf in the
global-route estimate. Run 023's worst global-route path is also in FFT
stage 1 (-0.290 ns). The limit of -0.5 ns rested on a 0.3 ns bias between
the global-route estimate and the routed extraction; run 023's own figures
put that bias at 0.472 to 1.372 ns on its 200 worst setup endpoints (median
0.760 ns, FFT stage 1 endpoints 0.674 ns or more). Commit a871fdf sets the
limit to -0.7 ns, and ``make signoff`` went on at a871fdf in the same clone
and build. Only the global route and later stages ran again, since no input
of the earlier stages changed; those stages are the ones built at 72466f7.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time, s
     - result
   * - synthesis, floorplan, grid, placement
     - 306 + 2 + 4 + 247
     - as run 023 up to the scan chains; 42 setup endpoints short at
       placement (-0.12 ns), run 023 35 (-0.15 ns)
   * - tree
     - 29 + 807
     - setup -0.041 ns at slow, 4 endpoints; leads 0.845 to 0.984 ns
   * - global route
     - 913, then 973 at a871fdf
     - -0.540 ns setup at slow after repair (-0.735 ns before it; run 023
       -0.942 and -0.290), no overflow, Metal2 84.9% in the router region
   * - detailed route
     - 2,050
     - no violation. Extraction: setup +0.110 ns at slow, hold -0.103 ns at
       slow and -0.170 ns at fast, 74 hold endpoints (run 023: +0.436 ns,
       -0.118 ns, 153)
