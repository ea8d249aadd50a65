017 Second ECO round
====================

Run 016 failed sign-off on one two-pin net, ``u_ring_router/_1409_``, whose
capacitance the ECO's new wires had raised from 0.11 to 0.16 pF without
touching it, so that its slew at slow went from 1.70 ns (inside the ECO's
30% margin) to 2.70 ns at sign-off against 2.507. The ECO stage now runs a
second round, with the same script and margins, on the first round's
routed result (commit 4f5a216). The round works in ``build/flow/eco2`` and
its result is ``7_eco2.odb``, which the finish stage reads. The first round
and every stage before it kept their keys, so ``make eco`` reran nothing
but the new round.

The second round was started with ``make eco`` on run 016's build, and
``make signoff SIGNOFF_JOBS=12`` then reran finish, GDS, the views, the
project's own checks and the sign-off command. Before it started, the two
rows of run 016 were taken out of ``signoff/pending``.

.. code-block:: text

   [INFO RSZ-0034] Found 25 slew violations.
   [INFO RSZ-0036] Found 8 capacitance violations.
   [INFO RSZ-0038] Inserted 28 buffers in 33 nets.
   [INFO RSZ-0046] Found 25 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 25 hold buffers.
   eco: 0 clock pins buffered
   eco: 53 cells added or changed, 2484 nets to route again

Most of the 2,484 nets are the nets to SRAM pins and ports that the stage
routes again because of DRT-1010. The detailed route was clean after its
first pass, and one antenna round mended the 5 nets over the ratio. The
round took 55 s of extraction and 2,682 s in all. ``_1409_`` is now split
by a ``sg13g2_buf_1`` (``wire22121``), and the slew at ``_3891_/A2`` is
0.44 ns at slow on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - flow extraction of the final database
     - run 016
     - run 017
   * - setup at slow
     - +0.203 ns
     - +0.203 ns
   * - hold at slow and fast
     - +0.164 ns, +0.070 ns
     - +0.164 ns, +0.077 ns

The first sign-off attempt on this database failed LVS within eight
minutes: 1,995 cells and 4,435 Metal5 shapes of the database were missing
from the GDS, which was still that of run 016. The finish stage had
rewritten the DEF, but the DEF was a target without a recipe, so make kept
its old date and did not stream the GDS again. That attempt was stopped,
the finish stage's database, DEF and netlist became one grouped target
(commit ed10c6f), and ``make signoff`` was run again. It streamed the GDS,
reran the project's own checks and then the whole sign-off command. Run
016's GDS was streamed in the same make run as its finish stage, from an
empty build, and is not affected.

Sign-off
--------

``signoff run signoff/lohr_ddp.toml --record -j 12`` ran as the last step
of that ``make signoff``, after the project's own checks had passed again
(four-state check, scan shift through four chains, check_floorplan 7 of 7,
track use, the feed points of ``signoff/lohr_ddp.power.toml``). It took
about 40 minutes and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 501 s
   PASS  slack        39 of 39 items passed, 515 s
   PASS  antenna      1 of 1 items passed, 422 s
   PASS  lvs          10 of 10 items passed, 2204 s
   PASS  drc          3 of 3 items passed, 2358 s
   SIGNOFF PASS lohr_ddp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 016
     - run 017
   * - verdict
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS
   * - worst slew at slow
     - 2.703 ns against 2.507
     - within every limit
   * - setup slack, worst corner
     - +0.029 ns
     - +0.031 ns (slow, ``frontier_slot[0]`` to ``slot_state[87]``)
   * - hold slack, worst corner
     - +0.044 ns
     - +0.049 ns
   * - IR drop, VDD and VSS
     - 0.18%, 0.20%
     - 0.18%, 0.20%
   * - cell area
     - 1,528,790 um2
     - 1,529,400 um2
   * - lines, branches
     - 98.9%, 96.4%
     - 98.9%, 96.4%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

``signoff/pending`` is empty. DRC ran the front-end, back-end and well rule
sets with the SRAMs as black boxes. The kit's extra rules and the density
check were not run, because the command leaves them out at this size, and
the SRAMs' insides are not checked. The setup margin at slow is 31 ps. The
whole flow has not yet been rebuilt from an empty ``build/`` with the
second ECO round in place; run 016 did that with one round.
