014 Clean rebuild to GDS and the second ECO
===========================================

``make signoff`` was started at commit b7e974e in a checkout with an empty
``build/``, with the flow at 12 threads (``LOHR_THREADS``, now the default).
The RTL is the frozen one of 7858d96. The target ran through synthesis,
floorplan, grid, placement, clock tree, global route, detailed route, the
ECO stage with its raised margins, finish and GDS. It was then stopped at
the hand-off views, and its remaining steps (the project's own checks on
the final database, the views and ``signoff run signoff/lohr_ddp.toml
--record``) were started side by side with the same commands, so that the
sign-off run could end within the working day. ``make signoff`` has
therefore still not run from end to end in one command.

Every stage up to the ECO's extraction gave the figures of runs 010 and
012 at 8 threads to the last digit (placement -0.05 ns, tree +0.001 ns
setup and +0.033 / +0.027 ns hold, global route -0.101 ns with no
overflow, 148 hold misses on the flow's extraction of the routed
database), so the thread count did not change the result.

.. list-table::
   :header-rows: 1

   * - stage
     - time at 12 threads
     - result
   * - synthesis
     - 480 s
     - netlist of run 010
   * - placement
     - 457 s
     - setup -0.05 ns (ideal clocks)
   * - clock tree
     - 542 s
     - setup +0.001 ns, hold +0.033 / +0.027 ns, core_clk spread 1.06 ns at slow
   * - global route
     - 1,429 s
     - setup -0.101 ns, no overflow, Metal2 at 85.0%
   * - detailed route
     - 7,430 s
     - clean after the first pass and three antenna rounds
   * - ECO
     - 52 s + 5,439 s
     - 152 + 1,138 buffers, 2 clock pins, 4,958 nets routed again
   * - finish and GDS
     - 166 s + 26 s
     - flow extraction clean at both corners

ECO
---

The ECO stage ran with the margins set after run 013 (hold 0.08 ns, slew
and capacitance 30%, register clock pins slower than 0.15 ns at slow):

.. code-block:: text

   [INFO RSZ-0034] Found 101 slew violations.
   [INFO RSZ-0036] Found 52 capacitance violations.
   [INFO RSZ-0038] Inserted 152 buffers in 148 nets.
   [INFO RSZ-0046] Found 1457 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1138 hold buffers.
   eco: 2 clock pins buffered
   eco: 1298 cells added or changed, 4958 nets to route again

The detailed router ended each pass clean. The two antenna rounds inserted
73 and 13 diodes, and ``check_antennas`` still finds 3 nets over the ratio
of 200, each an input port net into a hold delay cell placed beside the
port (``scan_in[1]`` and ``s_axil_wvalid`` at a cumulative ratio of about
700 on Via1). The stage allows two rounds, so these stand.

The flow's own extraction of the final database:

.. code-block:: text

   corner   setup_wns_ns   setup_tns_ns    hold_wns_ns    hold_tns_ns
   slow            0.309          0.000          0.095          0.000
   fast            3.308          0.000          0.029          0.000

On the final database the core_clk spread at slow is 1.28 ns (1.06 ns after
the tree stage), and cfg_clk's mean arrival lies 0.005 ns after core_clk's
at slow and 0.036 ns at fast.

Own checks
----------

The steps of ``make signoff`` after the views ran on this database: the
four-state check after reset (``make xcheck``) and the scan shift through the
four chains of the final netlist (2,660 to 2,661 registers each) passed,
``scripts/check_floorplan.py`` passed its seven checks, the router-region
track use is 85.0% on Metal2 against the 90% target, and the feed points
written again from the final grid equal ``signoff/lohr_ddp.power.toml``.
The views (``make views``) were written, each corner's model in a session
of its own. Run 015 is the sign-off of this GDS.
