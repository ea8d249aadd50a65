029 Release run of the reset repairs
====================================

``make signoff SIGNOFF_JOBS=12`` ran once in a fresh clone of commit
6c5b8f7, the release commit of release 1.1, with an empty ``build/`` and the
flow on 12 threads, without a stop. It started at 23:52 and ended at 01:53
(2 h 0 min), with make's exit status 0. The RTL and flow are those of run
028 (the commits after 9d560e2 change documents only).

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 655 s
           note: not a full proof: 6 of 34102 compare points rest on 20000 random cycles (u_hamming_window.product_i[31], u_hamming_window.product_q[31], u_ring_ctrl.decision_keep and 3 more)
   PASS  lvs          10 of 10 items passed, 1049 s
   PASS  drc          3 of 3 items passed, 1069 s
   SIGNOFF PASS lohr_ddp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time, s
     - result
   * - synthesis, floorplan, grid, placement
     - 203 + 1 + 3 + 191
     - 46.2% utilization at floorplan
   * - tree
     - 14 + 506
     - setup -0.570 ns at slow, hold +0.030 ns at fast
   * - global route
     - 629
     - setup -1.010 ns at slow (38 endpoints), no overflow
   * - detailed route
     - 1,154
     -
   * - ECO, three rounds
     - 20 + 1,118, 20 + 741, 21 + 773
     - the third round ran, as the second left a setup miss
   * - finish and GDS
     - 84 + 12
     - flow extraction: setup +0.009 ns at slow, hold +0.123 ns at slow and
       +0.060 ns at fast

The databases written by the grid, placement, tree, detailed route, the three
ECO rounds and finishing (``3_pdn.odb`` to ``6_final.odb``) have the same
MD5 sums as run 028's, and the synthesized netlist differs from it only in
the source paths of its attributes, so every figure of run 028's record
holds for this run: the ECO rounds, the hold buffers by group (1,646), the
clock report and the SRAM leads. The picture that
``flow/scripts/final_picture.py`` draws from ``6_final.def`` is the same
file as ``doc/images/routed.png``. ``runs/signoff.csv``, written by this
run's ``--record``, is unchanged. Every figure in the sign-off report equals
run 028's except the bench's simulation time (11.6 s against 10.5 s).

Every own check passed: ``check-lef`` 6 of 6, ``check-liberty`` (22 ps at
worst against 25), ``xcheck``, ``cross-reset`` (13 registers, 155 flops),
scan shift through the four chains (2,865 cycles), ``check-floorplan-final``
7 of 7, track use (84.8% on Metal2), the IR feed points, the clock report,
the hold report and ``make correlation`` (the 200 worst endpoints of each
check and corner within 7 ps of sign-off's).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup, func, slow / typ / fast, ns
     - +0.009 / +2.899 / +3.515
   * - hold, func, slow / typ / fast, ns
     - +0.123 / +0.089 / +0.060
   * - port skew, clock slew
     - 0.270 ns, 96 ps
   * - static IR drop
     - 0.216% (2.589 mV), limit 1%
   * - logic cells, cell area
     - 61,561, 1,516,857 um2
   * - power at the workload, typical
     - 61.48 mW
   * - lines, branches (main testbench alone)
     - 98.6%, 97.9%
   * - mutants, all benches (all, control)
     - 29 of 30, 18 of 20; survivors 13, 94 and 96

The setup slack of +0.009 ns at slow meets the requirement and misses the
+0.10 ns aim.

The release bars, ``signoff run signoff/lohr_ddp.toml --release --out
build/signoff/release -j 12`` on this run's build at ``6c5b8f7``, gave
SIGNOFF PASS with 30 checks in 16 min 39 s (``record`` 18 of 18 against
``runs/signoff.csv``): the main testbench alone covered 98.6% of lines and
97.9% of branches and caught 27 of 30 mutants and 18 of 20 in control logic
(survivors 3, 6, 13, 94 and 96).

Not checked here: the kit's extra DRC rule sets and the density rules, and
the SRAMs' insides, as in every run.
