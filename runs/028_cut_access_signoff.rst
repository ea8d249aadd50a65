Run 028: cut access repair with named registers and a third ECO round
======================================================================

``make signoff SIGNOFF_JOBS=12`` in a fresh clone of ``0b3d555`` with an
empty ``build/``, the flow on 12 threads, started 19:43. Against run 027 it
synthesizes every register as a flop of its own and declares ring_router's
bank pipelines as packed arrays, so that the ``rtl`` check pairs every
register with the RTL, and its ``signoff/pending`` is empty.

The command was stopped twice and started again in the same clone and build,
and each time the stages whose inputs were unchanged by content were kept:

* at 20:09, in global route, to take ``fe073e2`` (a third ECO round, run
  only where the second round's result still misses setup or hold, after run
  027's miss). Synthesis to the tree were kept;
* at 20:38, after global route stopped with setup -1.010 ns at slow against
  the -0.7 ns limit for detailed routing, to take ``4d5a838`` (limit
  -1.1 ns). Global route ran again with the same result and was routed;
* at 21:29, while the second ECO round ran, the clone took ``9d560e2``,
  which changes only the third round, before that round started.

During the own checks the sub-make of ``make hold-report`` saw that
``eco.tcl`` had changed by content since the first round and ran the first
and second rounds again on ``9d560e2``. Both gave the same reports (second
round: setup -0.117 ns, 12 cells changed) and the same database, so the key
of the third round was unchanged and it, finishing and the GDS were kept.
A ``make final-picture`` started in the same build at 22:03 began the first
round as well, beside it, and was stopped at 22:18 before it wrote a
database; it had extracted the same routed database again and written over
the round's log, so ``logs/eco.log`` of the build is not a clean record of
that round (its figures above are from before). That repeat shows the first
two rounds of ``9d560e2``; the stages before
them have the same inputs by content at ``9d560e2`` and were not run again.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time, s
     - result
   * - synthesis, floorplan, grid, placement
     - 210 + 1 + 3 + 298
     - 47.6% effective utilization at floorplan
   * - tree
     - 12 + 457
     - setup -0.570 ns at slow, hold +0.030 ns at fast
   * - global route
     - 582
     - 369 buffers and 323 cells resized in its repair; setup -1.010 ns
       at slow (38 endpoints, FFT stage 1), no overflow (21.86% used)
   * - detailed route
     - 1,118
     - extraction: setup -0.125 ns at slow (2 endpoints), hold -0.384 ns
       at slow and -0.210 ns at fast
   * - ECO, first round
     - 21 + 1,050
     - 1 clock pin buffered, 63 buffers for slew, 400 hold buffers; result
       setup -0.117 ns, hold -0.023 ns at fast
   * - ECO, second round
     - 19 + 706
     - 5 buffers for slew, 7 hold buffers; result setup -0.078 ns at slow
       (2 endpoints), hold met
   * - ECO, third round
     - 20 + 748
     - 2 setup endpoints buffered, 1 buffer for slew, 1 hold buffer
   * - finish and GDS
     - 88 + 12
     - flow extraction: setup +0.009 ns at slow, hold +0.123 ns at slow and
       +0.060 ns at fast

Both setup endpoints that the first two rounds could not mend are
``u_fft/u_stage1.delay_line[1][618]`` and ``[619]``, behind stage 1's adder.
Their last gate, an ``sg13g2_o21ai_1``, drove 29 fF of wire with a 0.5 ns
edge, which also cost 0.48 ns of library setup time. ``repair_timing``
read +0.166 ns after eight pin swaps, on estimates of the nets that it had
changed, and each routed result came back short. The third round put an
``sg13g2_buf_4`` beside each driver.

Every own check passed: ``check-lef`` 6 of 6, ``check-liberty``, ``xcheck``,
``cross-reset`` (13 registers, 155 flops), scan shift through the four chains
(2,865 cycles), ``check-floorplan-final`` 7 of 7, track use 84.8% on Metal2,
the IR feed points, the clock report, the hold report and the correlation
(the 200 worst endpoints of each check and corner within 7 ps of
sign-off's). ``make signoff`` ended with exit status 0 at 22:55:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 264 s
   PASS  slack        39 of 39 items passed, 270 s
   PASS  rtl          7 of 7 items passed, 647 s
           note: not a full proof: 6 of 34102 compare points rest on 20000 random cycles (u_hamming_window.product_i[31], u_hamming_window.product_q[31], u_ring_ctrl.decision_keep and 3 more)
   PASS  mutants      2 of 2 items passed, 674 s
   PASS  ir           2 of 2 items passed, 772 s
   PASS  lvs          10 of 10 items passed, 1053 s
   PASS  drc          3 of 3 items passed, 1059 s
   SIGNOFF PASS lohr_ddp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off, runs 026 to 028
   :header-rows: 1

   * - figure
     - run 026
     - run 027
     - run 028
   * - verdict
     - FAIL (rtl, electrical)
     - FAIL (slack, stale pending row; rtl open)
     - PASS, 29 checks
   * - setup, func, slow / typ / fast, ns
     - +0.323 / +2.585 / +3.338
     - -0.125 / +2.795 / +3.469
     - +0.009 / +2.899 / +3.515
   * - hold, func, slow / fast, ns
     - +0.131 / +0.047
     - +0.123 / +0.056
     - +0.123 / +0.060
   * - hold buffers
     - 1,958
     - 2,289
     - 1,646
   * - port skew, ns
     - 0.222
     - 0.361
     - 0.270
   * - clock slew, ps
     - 95
     - 93
     - 96
   * - static IR drop
     - 0.198%
     - 0.199%
     - 0.216% (2.589 mV), limit 1%
   * - logic cells, cell area
     - 61,407, 1,516,831 um2
     - 61,484, 1,528,982 um2
     - 61,561, 1,516,857 um2
   * - power at the workload, typical
     - 61.66 mW
     - 62.76 mW
     - 61.48 mW
   * - lines, branches, mutants (all, control)
     - 99.1%, 98.5%, 29/30, 18/20
     - 98.6%, 97.9%, 29/30, 18/20
     - 98.6%, 97.9%, 29/30, 18/20

The setup slack of +0.009 ns at slow meets the requirement and misses the
+0.10 ns aim. Mutant survivors 13 and 94 are those listed in the
verification document.

Hold buffers of the final database (``make hold-report``):

.. code-block:: text

   group                                tree   groute      eco     eco2     eco3    total
   core_clk and cfg_clk crossings        245       11       63        0        0      319
   input ports                           243        2       18        0        0      263
   other registers                       186      103      220        6        1      516
   output ports                           42        1       28        0        0       71
   scan data                             314       89       61        1        0      465
   sram bank 0 inputs                      0        2        0        0        0        2
   sram bank 2 inputs                      0        0        3        0        0        3
   sram bank 3 inputs                      0        0        7        0        0        7
   total                                                                             1646

The release bars, ``signoff run signoff/lohr_ddp.toml --release`` on the
same build at ``9d560e2``, gave SIGNOFF PASS with 30 checks (``record`` 18
of 18 against ``runs/signoff.csv``).

Not checked here: the kit's extra DRC rule sets and the density rules, and
the SRAMs' insides, as in every run.
