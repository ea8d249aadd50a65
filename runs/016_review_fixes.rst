016 Review fixes through the routed flow
========================================

``make signoff SIGNOFF_JOBS=12`` was started at commit bf4ec0c in a
checkout with an empty ``build/``, to take the RTL with the DR-12 to DR-14
changes through the whole flow and the sign-off command in one target. The
flow ran at 12 threads.

Synthesis gave 1,001,620 um2 of cells (0.1% more than the frozen netlist)
and placement ended at setup -0.10 ns on 44 endpoints, as in the trial
placement of these changes. The tree stage then ended at -0.303 ns on 25
endpoints, against +0.001 ns in run 014. Every one of its ten worst paths
ran from ``u_echo_demux/header_tag[0]`` into ``u_ring_ctrl/slot_state``
through the same string of 26 ``sg13g2_buf_1`` rebuffer cells that the
stage's own setup repair had left, 2.6 ns in all:

.. code-block:: text

   0.005    0.039    0.174    7.744 v u_ring_ctrl/rebuffer20536/X (sg13g2_buf_1)
   0.005    0.039    0.108    7.851 v u_ring_ctrl/rebuffer20535/X (sg13g2_buf_1)
   ...
   0.005    0.041    0.109   10.287 v u_ring_ctrl/rebuffer18350/X (sg13g2_buf_1)
                             13.945   data arrival time
                             -0.303   slack (VIOLATED)

The run was stopped in global route. On a copy of the tree stage's
database, removing every rebuffer cell that drives or is driven by another
one alone (33 cells) gave -0.03 ns, and one more setup repair +0.01 ns,
with no hold miss. The tree stage now does this after its repair rounds
(``flow/scripts/buffer_chains.tcl``, commit b1c6988). The same removal in
the global-route stage stopped OpenROAD with a segmentation fault in the
router's ``removeNet``, so it was taken out of that stage again (commit
51e8f03). The target was started again at that commit and reused the
synthesis, floorplan, grid and placement of the first start, whose keys had
not changed.

.. list-table::
   :header-rows: 1

   * - stage
     - time at 12 threads
     - result
   * - synthesis
     - 517 s
     - 1,001,620 um2 of cells
   * - placement
     - 333 s
     - setup -0.10 ns (ideal clocks), four chains of 2,667 to 2,668 flops
   * - clock tree
     - 29 s + 364 s
     - 33 rebuffer cells removed; setup +0.009 ns, hold +0.038 / +0.030 ns
   * - global route
     - 890 s
     - setup -0.179 ns on 15 endpoints, hold -0.068 ns on 2 at fast, no overflow, Metal2 at 85.2%
   * - detailed route
     - 3,836 s
     - clean after the first pass and one antenna round (28 nets)
   * - ECO
     - 34 s + 3,689 s
     - 141 + 915 buffers, 1 clock pin, 4,503 nets routed again, one antenna round
   * - finish and GDS
     - 176 s + 26 s
     - flow extraction clean at both corners
   * - views
     - 353 s
     - LEF, netlist, SPEF, both SDCs and a Liberty model a corner
   * - own checks
     - about 5 min
     - all pass
   * - ``signoff run --record``
     - about 41 min
     - SIGNOFF FAIL, 28 passed, electrical failed

ECO and final database
----------------------

The routed database entered the ECO stage with the hold misses of run 014
(-0.335 ns at slow on the flow's extraction) and setup +0.168 ns. The
stage repaired it with the same margins as in run 014:

.. code-block:: text

   [INFO RSZ-0034] Found 99 slew violations.
   [INFO RSZ-0036] Found 53 capacitance violations.
   [INFO RSZ-0038] Inserted 141 buffers in 144 nets.
   [INFO RSZ-0046] Found 980 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 915 hold buffers.
   eco: 1 clock pins buffered
   eco: 1067 cells added or changed, 4503 nets to route again

One antenna round mended the one net left over the ratio, and
``check_antennas`` then found none. The route stage needed one antenna
round too (28 nets), and took half the time of run 014's. The flow's own
extraction of the final database:

.. code-block:: text

   corner   setup_wns_ns   setup_tns_ns    hold_wns_ns    hold_tns_ns
   slow            0.203          0.000          0.164          0.000
   fast            3.391          0.000          0.070          0.000

With no antenna miss left, the antenna row of run 015 was removed from
``signoff/pending`` before the sign-off step.

The project's own checks all passed inside the target: the four-state
check after reset, the scan shift through four chains of 2,667 to 2,668
flops on the final netlist, ``scripts/check_floorplan.py`` (7 of 7,
utilization 46.0% at floorplan), track use at most 85.2% (Metal2), and the
feed points of ``signoff/lohr_ddp.power.toml`` (716 on VDD and 721 on VSS).
The final clock report gives a core_clk spread of 1.17 ns at slow, and
cfg_clk's mean arrival 0.06 ns ahead of core_clk's. Bank 1's SRAM is
clocked 0.20 ns after the earliest register of its slice at slow, where
the tree stage aims for a lead of 0.6 ns; its branch had no chain of delay
buffers to take the clock from.

Sign-off
--------

``signoff run signoff/lohr_ddp.toml --record -j 12`` ran as the last step of
the target and wrote ``runs/signoff.csv``. It ended with SIGNOFF FAIL: 28
checks passed and electrical failed.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 421 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_ring_router/_3891_/A2 2.703 ns (at most 2.507), u_ring_router/_3889_/Y 2.701 ns (at most 2.507)
   PASS  slack        39 of 39 items passed, 429 s
   PASS  antenna      1 of 1 items passed, 342 s
   PASS  lvs          10 of 10 items passed, 2233 s
   PASS  drc          3 of 3 items passed, 2377 s

The slew miss is one two-pin net, ``u_ring_router/_1409_``, 800 um long
from an ``sg13g2_o21ai_1``. Its wire was not changed by the ECO (799.82 um
in the routed, ECO and final databases), but its capacitance on the flow's
extraction rose from 0.11 pF before the ECO to 0.16 pF after it, from the
new wires beside it. Its slew at slow was 1.70 ns before the ECO, inside
the 30% margin of the ECO's repair, and 2.43 ns after it on the flow's
extraction, which sign-off's 1.12 times the capacitance takes to 2.70 ns.
The ECO stage now runs a second round on the first round's result (commit
4f5a216), and the net stands in ``signoff/pending`` until that round has
been signed off. With those rows, ``signoff run --only electrical`` on the
same database ends with electrical OPEN.

.. list-table::
   :header-rows: 1

   * - figure
     - run 015 (frozen RTL)
     - run 016
   * - setup slack, worst corner
     - +0.166 ns
     - +0.029 ns (slow, ``frontier_slot[0]`` to ``slot_state[87]``)
   * - hold slack, worst corner
     - +0.009 ns
     - +0.044 ns
   * - antenna
     - 3 nets over
     - none
   * - slew at slow
     - pass
     - 4 pins of one net over, 2.703 ns against 2.507
   * - IR drop, VDD and VSS
     - 0.19%, 0.18%
     - 0.18%, 0.20%
   * - logic cells, buffers and ties aside
     - 61,159
     - 61,098
   * - lines and branches
     - 98.8%, 96.6%
     - 98.9%, 96.4%
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20

The mutant figures include the gap bench's extended ``long_gap`` run,
merged before the sign-off step, which catches the cycle counter's bit 22.
DRC ran the front-end, back-end and well rule sets with the SRAMs as black
boxes; the kit's extra rules and the density check were not run, as the
command leaves them out at this size. The setup margin at slow fell from
0.17 to 0.03 ns with the new netlist.
