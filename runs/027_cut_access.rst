Run 027: cut access repair and fanout split
===========================================

``make signoff SIGNOFF_JOBS=12`` in a fresh clone of ``8f262b9`` with an
empty ``build/``, the flow on 12 threads, started 17:58. The commit takes
every AXI4-Lite access one cycle after its handshake (DR-28), keeps csr's
state register out of Yosys's FSM recoding, splits clock nets over the
fanout limit in the tree stage and each ECO round, and signs off against
the block's IR-drop share of 1%.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time, s
     - result
   * - synthesis, floorplan, grid, placement
     - 171 + 1 + 3 + 164
     - 46.1% utilization at floorplan
   * - tree
     - 12 + 388
     - setup -0.096 ns at slow, hold +0.030 ns at fast; no clock net over
       the fanout limit
   * - global route
     - 345
     - setup -0.385 ns at slow after repair, hold -0.055 ns at fast
   * - detailed route
     - 1,133
     - extraction: setup +0.472 ns at slow, hold -0.349 ns at slow and
       -0.185 ns at fast
   * - ECO, first round
     - 23 + 1,901
     - 4 clock pins buffered, 48 buffers for slew, 549 hold buffers;
       result setup -0.436 ns at slow (11 endpoints)
   * - ECO, second round
     - 21 + 1,055
     - 4 buffers for slew, 3 cells resized for setup, 266 hold buffers;
       result setup -0.125 ns at slow (1 endpoint)
   * - finish and GDS
     - 77 + 11
     - flow extraction: setup -0.125 ns at slow, hold +0.056 ns at fast

Every own check passed. The command ended with SIGNOFF FAIL:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 236 s
           fail pending/*: nothing fails under the pending row lohr_ddp:electrical: remove the row
   FAIL  slack        38 of 39 items passed, 242 s
           fail setup/func/slow_1p08V_125C: -0.12539 ns (at least 0), u_beam_out/read_pointer[0]$_DFFE_PN0P_/Q to u_beam_out/m_axis_beam_tdata[67]$_DFF_P_/D; 1 of 22056 endpoints miss, by 0.1254 ns in all
   OPEN  rtl          4 of 6 items passed, 739 s
   PASS  ir           2 of 2 items passed, 789 s
   SIGNOFF FAIL lohr_ddp (not signed off): 26 passed; failed: slack, electrical; open: rtl

Fanout is met everywhere; the tree builder made no buffer with more than
eight loads in this run, so the split found nothing to do. Static IR drop
is 0.199% (2.385 mV), inside the 1% share.

The setup miss is made by the ECO rounds. The routed database had +0.472 ns
at slow. Each round repairs setup on the extraction and then hold, and hold
repair may spend the setup slack down to zero on its own estimate. The
first round's 549 hold buffers routed to -0.436 ns, the second round's 266 to
-0.125 ns. The failing path runs from ``read_pointer[0]`` through a chain of
single-strength fanout buffers (slews up to 0.61 ns) and three
``sg13g2_dlygate4sd3_1`` hold buffers (2.3 ns) into the output register. Commit
``fe073e2`` adds a third round that runs only where the second one's result
still misses setup or hold.

The ``rtl`` check failed as in run 026, on registers that synthesis had merged
or named otherwise. ``signoff run --only rtl`` on the synthesized netlist of
this build's synthesis, with ``files.odb`` pointed at ``1_synth.odb``, left
779 of 10,721 points open. With every register kept as its own flop 65
remained, all behind ring_router's ``port1_bank``, and with that array and
``port0_bank`` declared packed every point passed (commit ``0b3d555``).

Run 027 is not a candidate for release. Its figures in ``runs/runs.csv``
are from ``build/signoff/lohr_ddp/report.json``.
