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
   * - ECO, first round
     - 29 + 1,721
     - 3 clock pins buffered first, 66 buffers for slew, 353 hold buffers
   * - ECO, second round
     - 27 + 1,175
     - before it: hold +0.005 ns at fast (setup -0.914 ns on the ``scan_en``
       paths that sign-off holds constant). 4 buffers for slew, 18 hold
       buffers
   * - finish and GDS
     - 114 + 15
     - flow extraction: setup +0.099 ns at slow (``scan_en`` paths), hold
       +0.130 ns at slow and +0.060 ns at fast

``make signoff`` ended at 14:55 with exit status 1:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 579 s
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.68776 ns (at most 0.5), u_ring_router/gen_bank[4].u_slice.write_data_q[0]$_DFF_P_/CLK at 3.66, mean 4.348; 1 of 268 port registers over
   SIGNOFF FAIL lohr_ddp (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: failed: signoff

Every own check passed: ``check-lef`` 6 of 6, ``check-liberty``,
``xcheck``, scan shift through the four new chains (176 bits each, 2,844
cycles), ``check-floorplan-final`` 7 of 7, track use 84.9% on Metal2, the IR
feed points, the clock report, the hold report and the correlation.

The failed item is the chain tail. The nearest-neighbour order ended chain 1
on ``gen_bank[4].u_slice.write_data_q[0]``, which drives ``scan_out[1]``, so
sign-off times it as a port register. The slices of banks 3 and 4 clock
early on the final database of both runs (slice mean 3.83 and 3.71 ns here,
3.85 and 3.67 ns in run 023, against a core_clk mean of 4.35 ns at slow),
and run 023's order had ended no chain there. On this database the 629
registers of the ungated core_clk net lie within 0.18 ns of the mean at
slow (4.169 to 4.503 ns, read with the flow's parasitics), so commit 7c6e678
ends each chain on the nearest flop of that net that is not a synchronizer's
first stage. Placement replayed with that commit on 3 threads gave tails
``memory_enable_q`` of banks 3 to 5 (4.345, 4.430 and 4.375 ns in this run,
all ungated) and ``s_axis_echo_tready``, and the scan shift and floorplan
checks passed on it.

.. list-table:: Sign-off, run 023 (release 1.0) against run 024
   :header-rows: 1

   * - figure
     - run 023
     - run 024
   * - setup, func, slow / typ / fast, ns
     - +0.471 / +2.734 / +3.415
     - +0.459 / +2.739 / +3.418
   * - setup, shift, slow / fast, ns
     - +2.529 / +7.457
     - +2.459 / +7.431
   * - hold, func, slow / typ / fast, ns
     - +0.159 / +0.094 / +0.054
     - +0.130 / +0.091 / +0.060
   * - hold buffers (``make hold-report``)
     - 3,138
     - 1,862
   * - of which scan data, SRAM inputs
     - 1,603, 337
     - 527, 86
   * - logic cells, cell area
     - 61,098, 1,529,389 um2
     - 61,098, 1,510,328 um2
   * - placed cells (fill excluded)
     - 86,981
     - 85,829
   * - clock skew, latency, slew at typical
     - 1.335 ns, 4.775 ns, 93 ps
     - 1.300 ns, 4.746 ns, 110 ps
   * - port registers against the mean arrival
     - 0.261 ns
     - 0.688 ns, failed (``scan_out[1]``)
   * - Metal2 track use, router region
     - 85.3%
     - 84.9%
   * - IR drop, worst rail
     - 0.20% (2.34 mV)
     - 0.20% (2.37 mV)
   * - power at the workload's activity, typical
     - 61.80 mW
     - 61.84 mW
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - wire length
     - 4.557 m
     - 4.518 m

The clock slew at typical rose from 93 to 110 ps (limit 150 ps). The pin
is ``u_fft/u_stage1.delay_line[2][26]``, which hangs directly on
``net18442``: a net that runs from (829, 1232) to (1414, 1678) um, driven by
the long-wire clock buffer ``wire18448``, and that also feeds a leaf buffer,
two ``clock_edge_buffer`` cells of ``u_fft`` and three antenna diodes (read
from the final database). Why the flop sits on that net, and not behind a
leaf buffer, was not traced.

.. list-table:: SRAM clock lead at slow / fast, ns, final database (clock report)
   :header-rows: 1

   * - bank
     - run 023
     - run 024
   * - 0
     - 0.819 / 0.334
     - 0.779 / 0.312
   * - 1
     - 0.890 / 0.373
     - 1.012 / 0.423
   * - 2
     - 0.876 / 0.382
     - 0.872 / 0.382
   * - 3
     - 0.480 / 0.207
     - 0.952 / 0.416
   * - 4
     - 0.455 / 0.191
     - 0.937 / 0.410
   * - 5
     - 0.904 / 0.384
     - 0.924 / 0.402

.. code-block:: text

   make hold-report, run 024 final database
   group                                tree   groute      eco     eco2    total
   core_clk and cfg_clk crossings        335        2       58        0      395
   input ports                           245       16       19        1      281
   other registers                       259      110      129       11      509
   output ports                           41        1       21        1       64
   scan data                             331       75      117        4      527
   sram bank 0 inputs                     14        0        0        0       14
   sram bank 1 inputs                      2        0        0        0        2
   sram bank 2 inputs                     60        0        9        1       70
   total                                                                    1862

.. code-block:: text

   make correlation, final database
   check        corner  ends missing signoff wns  flow wns mean diff max |diff|  within
   setup        slow     200       0       0.459     0.099     0.000      0.058     199
   setup        fast     200       0       3.418     3.439     0.002      0.021       0
   hold         slow     200       0       0.130     0.130     0.000      0.000     200
   hold         fast     200       0       0.060     0.060    -0.000      0.001     200

Both causes of run 022 are fixed at their source: the scan data group fell
from 1,603 to 527 hold buffers and the SRAM input groups from 337 to 86, and
every bank keeps 0.78 to 1.01 ns of lead at slow. The block is not signed
off at a871fdf because of the chain tail; run 025 repeats ``make signoff``
from an empty build at 7c6e678.
