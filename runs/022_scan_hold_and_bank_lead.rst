022 Scan hold buffers and the lead of banks 3 and 4
===================================================

An analysis of run 020's databases (commit 31d26b3), with no flow change. The
tree-stage databases were timed on placement estimates and ``6_final.odb`` on
its own slow and fast SPEF, loaded as the flow loads them, with 2 threads. On
``6_final.odb`` the hold slack of all 10,669 scan-data endpoints matched the
flow's ``final_endpoints.tsv`` within 0.5 ps. The tree stage was replayed from
``5_1_clock_tree.odb`` on a copy of ``cts.tcl`` with probes after each step;
the replay gives the stage's printed leads and clock report exactly.

Scan data
---------

Of 10,663 consecutive scan flop pairs, 5,875 (55%) hang on different clock
branches (a clock gate, or the free ``core_clk_regs`` or ``cfg_clk_regs``
branch), because ``scan_stitch.tcl`` orders the flops by location only. On
such a pair the 5% derate acts on a long unshared clock path, and the clock
term of a hold miss at fast averages 0.231 ns, of which 0.146 ns is derate
and 0.084 ns nominal skew.

.. list-table:: Hold buffers on scan data paths, final database of run 020
   :header-rows: 1

   * - launch branch to capture branch
     - pairs
     - hold buffers
     - endpoints under 0.03 ns without the buffers (estimate)
   * - same branch
     - 4,788
     - 141
     - 0
   * - gate to another gate
     - 5,515
     - 1,205
     - 699
   * - ``core_clk_regs`` to a gate, or a gate to ``core_clk_regs``
     - 351
     - 360
     - 179
   * - ``cfg_clk_regs`` to a gate
     - 5
     - 3
     - 0

The trace finds 1,721 buffers on scan data paths, where ``make hold-report``
puts 1,601 in its scan group (it groups a buffer by its worst path, and 135
of them also drive other pins). The slack without a buffer is an estimate: the
routed slack less the delay from the first buffer's input to the last one's
output. By that estimate 751 buffers are needed on the routed database, 259
only cover the 0.03 ns repair margin and 711 are not needed. The tree stage's
estimates are not biased against routing (+0.004 ns mean at fast) but spread
by 0.046 ns at fast and 0.088 ns at slow, mostly in the clock term.

The fix is the chain order. A model on the tree-stage arrivals, which counts
1,136 pairs at risk for the present order where timing counts 980, gives:

.. list-table:: Stitch order, model only
   :header-rows: 1

   * - order
     - pairs at risk
     - scan wire
   * - present, by location
     - 1,136
     - 216 mm
   * - nearest flop of the same gate within 3 times the nearest distance plus 20 um
     - 392
     - 237 mm
   * - nearest flop whose clock term stays under 0.10 ns at fast and 0.35 ns at
       slow, within 5 times the nearest distance plus 50 um (needs the tree)
     - 127
     - 203 mm

No re-stitched netlist was built or timed. A hold margin for shift alone
saves at most the margin band, because the scan data hold check is the same
in both modes. Repairing scan hold only after routing would save about 700
buffers but put about 900 repairs into the ECO after detailed routing.

Banks 3 and 4
-------------

.. list-table:: Replay of the tree stage, bank 3 and bank 4 at slow, ns
   :header-rows: 1

   * - step
     - bank 3 lead
     - bank 4 lead
   * - clocks propagated
     - -0.425
     - -0.199
   * - SRAM taps, old branch removed
     - 0.911
     - 0.857
   * - round 0, setup and hold repair
     - 0.911
     - 0.857
   * - round 0, ``detailed_placement`` and estimate
     - 0.481
     - 0.469
   * - end of the stage
     - 0.481
     - 0.469

``clock_tree_synthesis`` leaves 168 clock buffers at y = 2097.9 um, the top
edge of the last row, above the SRAMs of banks 3 and 4, where no row lies.
The tree stage times the taps and its first repair on those positions. The
first ``detailed_placement`` then moves them about 370 um south, next to
their sinks, so bank 3's ``read_data`` branch root comes 0.341 ns earlier
(4.159 to 3.818 ns) while the SRAM's tap chain stays put. In bank 4 the
SRAM's delay chain moves too, and the register side gains 0.620 ns against
0.233 ns at ``A_CLK``.

A replay with ``detailed_placement`` before the first estimate, in a scratch
copy of ``cts.tcl``, ended the stage with these figures:

.. list-table:: End of the tree stage
   :header-rows: 1

   * - figure
     - run 020
     - legalized first
   * - lead at slow, banks 0 to 5, ns
     - 0.911, 0.957, 0.924, 0.481, 0.469, 0.915
     - 0.909, 0.957, 0.924, 0.946, 1.075, 0.917
   * - hold buffers
     - 2,230
     - 1,951
   * - of which SRAM inputs of banks 3 and 4, scan data
     - 155, 1,129
     - 34, 1,045
   * - setup at slow
     - +0.009 ns
     - -0.034 ns, one endpoint

Not run: either fix through global route, routing, the ECO or sign-off. The
resizer's log in the legalized replay reports fewer hold buffers inserted
(1,367) than its database holds (1,951); this was not looked into, nor why
141 buffers sit on same-branch pairs that need none.
