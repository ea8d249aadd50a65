020 Clean rebuild on sign-off parasitics
========================================

``make signoff SIGNOFF_JOBS=12`` ran in a fresh clone of commit 31d26b3 with an
empty ``build/``, the flow on 12 threads. It is the first full run with the
parasitics of run 018, the tree stage of run 019 (clocks propagated before the
first estimate, SRAM lead 0.85 ns, setup margin 0.1 ns), the ECO's setup
repair and both ECO rounds. It started at 01:38 and the flow reached GDS at
04:27.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time, s
     - result
   * - synthesis
     - 399
     -
   * - placement
     - 337
     - setup WNS -0.15 ns (35 endpoints), on the new parasitics
   * - tree
     - 24 + 739
     - setup +0.009 ns, hold +0.030 ns, 2,230 hold buffers, SRAM leads
       0.86 to 1.01 ns at the tap step
   * - global route
     - 1,095
     - setup -0.290 ns, hold -0.012 ns (fast), 111 hold buffers, no
       overflow, Metal2 85.3% in the router region
   * - detailed route
     - 2,800
     - no violation, no antenna miss
   * - ECO, first round
     - 33 + 2,789
     - routed extraction before it: setup +0.436 ns, hold -0.118 ns
       (153 endpoints). 51 buffers for slew and capacitance, no setup
       endpoint under the 0.12 ns margin, 304 hold buffers, 3 clock pins
       buffered, 3,353 nets routed again, two antenna rounds
   * - ECO, second round
     - 30 + 1,770
     - before it: setup -1.631 ns, hold -0.067 ns. 3 buffers, 6 cells
       resized, 143 hold buffers, 2 clock pins buffered, 2,557 nets routed
       again
   * - finish and GDS
     - 124 + 17
     - flow extraction: setup +0.421 ns at slow, hold -0.007 ns at slow and
       -0.001 ns at fast, one endpoint

The make log ends with ``make signoff: failed: check-liberty signoff``. The
sign-off command passed 28 checks and failed one:

.. code-block:: text

   FAIL  slack        35 of 39 items passed, 463 s
           fail hold/func/slow_1p08V_125C: -0.007046 ns (at least 0), u_ring_router/gen_bank[1].u_slice.write_data_q[61]$_DFF_P_/Q to u_ring_router/gen_bank[1].u_slice.u_sram/A_DIN[61]; 1 of 21948 endpoints miss, by 0.007046 ns in all
           fail hold/func/fast_1p32V_m40C: -0.000837 ns (at least 0), ...
   SIGNOFF FAIL lohr_ddp (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

The own checks passed (four-state, scan shift through chains of 2,667 to
2,668 flops, floorplan 7 of 7, track use 85.3% on Metal2, IR feed points,
``check-lef`` 6 of 6) apart from ``check-liberty``, whose output-hold
difference of 73 to 109 ps is listed in ``signoff/pending``.

Cause of the hold miss
----------------------

The ECO stage buffers every clock pin whose edge is slower than 0.15 ns. Banks
0 and 1 take their clock from a tap far up their branch, so their ``A_CLK``
edges were slow. The stage placed the buffer at the SRAM's origin, 0.4 mm from
its clock pin, so the edge stayed slow and the second round buffered it
again, and it did so after the hold repair of each round. Bank 1's clock came
0.21 ns later after the first round and 0.13 ns later after the second, with
the hold of its data inputs already repaired:

.. code-block:: text

   bank 1 A_CLK at slow: 3.250 ns routed, 3.463 after the first round, 3.593 final
   bank 1 A_DIN[61] hold at slow: +0.347 ns routed, +0.145 after the first round, -0.007 final

The ECO stage now buffers slow clock pins first, at the pin (commit 458a3d0).
On run 020's routed database it then buffered 3 clock pins and repaired hold
on 489 endpoints with 306 buffers before routing. The whole flow has not been
rebuilt with it.

.. list-table:: Sign-off, run 017 against run 020
   :header-rows: 1

   * - figure
     - run 017
     - run 020
   * - setup, func, slow / typ / fast, ns
     - +0.031 / +2.604 / +3.426
     - +0.471 / +2.734 / +3.415
   * - setup, shift, slow / fast, ns
     - +2.187 / +7.350
     - +2.540 / +7.461
   * - hold, func, slow / typ / fast, ns
     - +0.182 / +0.117 / +0.049
     - -0.007 / +0.000 / -0.001
   * - hold, shift, slow / fast, ns
     - +0.182 / +0.049
     - -0.007 / -0.001
   * - hold buffers
     - 3,440
     - 3,176
   * - of which SRAM inputs
     - 778
     - 375
   * - logic cells, cell area
     - 61,098, 1,529,427 um2
     - 61,098, 1,530,056 um2
   * - clock skew, latency, slew
     - 1.145 ns, 4.260 ns, 126 ps
     - 1.340 ns, 4.776 ns, 93 ps
   * - Metal2 track use, router region
     - 85.2% (run 016)
     - 85.3%
   * - IR drop, worst rail
     - 0.20%
     - 0.20% (2.35 mV)
   * - power at the workload's activity, typical
     - 61.48 mW
     - 61.82 mW
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - coverage, mutants
     - 98.9% / 96.4%, 29 of 30 / 18 of 20
     - 98.9% / 98.2%, 29 of 30 / 18 of 20

Setup now has 471 ps at slow, against an aim of 100 ps, on
``u_fft/u_twiddle1.operand_a_plus_b[0]`` to ``product_common[32]``. The worst
path of run 017 (``frontier_slot[0]`` to ``slot_state[87]``) has 815 ps. The
tree stage now repairs setup with a 0.1 ns margin on the sign-off parasitics.

.. list-table:: SRAM clock lead at slow / fast, ns (clock report at the tree stage and on the final database)
   :header-rows: 1

   * - bank
     - run 017 final
     - run 020 tree
     - run 020 final
   * - 0
     - 0.731 / 0.297
     - 0.911 / 0.339
     - 0.576 / 0.213
   * - 1
     - -0.206 / -0.121
     - 0.957 / 0.383
     - 0.718 / 0.305
   * - 2
     - 0.271 / 0.131
     - 0.924 / 0.439
     - 0.876 / 0.382
   * - 3
     - 0.124 / 0.058
     - 0.481 / 0.200
     - 0.480 / 0.207
   * - 4
     - 0.347 / 0.151
     - 0.469 / 0.201
     - 0.455 / 0.191
   * - 5
     - 0.049 / 0.009
     - 0.915 / 0.404
     - 0.905 / 0.385

Banks 0 and 1 lost their lead to the ECO's clock buffers described above.
Banks 3 and 4 lost about 0.4 ns between the tap step and the end of the tree
stage: their SRAM's clock stayed where the step put it, and the earliest
register of the slice came 0.38 ns earlier (bank 3: 4.684 ns at the step,
4.300 ns at the end, on ``read_data`` registers). Why was not traced; the
step times the lead before it removes the SRAM's old branch.

.. code-block:: text

   make hold-report, run 020 final database
   group                                tree   groute      eco     eco2    total
   core_clk and cfg_clk crossings        343        3       23        0      369
   input ports                           250        8       22        0      280
   other registers                       229       98      157        6      490
   output ports                           41        0       17        3       61
   scan data                            1129      247      213       12     1601
   sram bank 0 inputs                     11        0        0       63       74
   sram bank 1 inputs                      0        0        0       58       58
   sram bank 2 inputs                     71        1        0        0       72
   sram bank 3 inputs                     91        0        4        0       95
   sram bank 4 inputs                     65        0        7        1       73
   sram bank 5 inputs                      0        3        0        0        3
   total                                                                    3176

.. list-table:: Flow against sign-off, worst 200 endpoints of run 020 (make correlation)
   :header-rows: 1

   * - flow timing
     - setup slow, max difference, within 20 ps
     - hold slow
     - hold fast
   * - global route (estimates)
     - 0.979 ns, 0
     - 0.860 ns, 31
     - 0.300 ns, 82
   * - routed, before the first ECO round
     - 1.377 ns, 194
     - 0.463 ns, 185
     - 0.178 ns, 184
   * - before the second round
     - 0.137 ns, 198
     - 0.181 ns, 191
     - 0.074 ns, 193
   * - final
     - 0.051 ns, 199
     - 0.000 ns, 200
     - 0.001 ns, 200

The earlier stages differ because the ECO rounds changed the design after
them, so only the final row compares one database. There the flow's
extraction equals sign-off's on every worst hold endpoint, and on setup
within 51 ps, one endpoint over 20 ps.

The flow's constraints leave ``scan_en`` free, and before the second round
they read -1.631 ns from ``scan_en`` to the test enable of clock gates,
through a sg13g2_buf_1 that the first round's ``repair_design`` put on the
scan enable tree and that drives 0.33 pF. Sign-off holds ``scan_en`` constant
in both modes, so it does not time those paths. The second round resized 6
cells for them.

Not run: the release bars (``signoff run --release``) on this build, because
it is not signed off, and a second clean rebuild with the ECO fix.
