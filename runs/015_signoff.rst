015 Whole sign-off of the clean rebuild
=======================================

``signoff run signoff/lohr_ddp.toml --record -j 12`` was run on the final
database and GDS of run 014 (commit b7e974e, RTL of 7858d96), with DRC
without the kit's extra rule sets. It is the first whole run on a database
after the ECO stage.

.. list-table::
   :header-rows: 1

   * - check
     - run 011, before the ECOs
     - run 015
   * - slack, func and shift
     - hold -0.283 ns at slow, 171 endpoints at fast
     - met at every corner
   * - clocks
     - two clock pins at 222 and 160 ps
     - met
   * - electrical
     - 41 slew and 8 capacitance pins over
     - met
   * - antenna
     - no violation
     - 3 port nets over the ratio of 200
   * - routing, grid, placement, macros, ir, power
     - pass
     - pass
   * - equiv, rtl, gatesim, crossings, structure
     - pass
     - pass (rtl rests 6 of 33,847 points on random cycles)
   * - bench, coverage, mutants, size
     - pass
     - pass
   * - drc
     - no marker in the sets that ended
     - no marker in the front-end, back-end and well sets (extra rules and density not run)
   * - lvs
     - pass
     - pass (SRAMs as black boxes)

Slack, clocks and electrical are reported as failures all the same,
because each still had its row in ``signoff/pending`` from run 013 and the
command fails a row with nothing under it:

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 637 s
           fail pending/hold/*: nothing fails under the pending row lohr_ddp:slack:hold/*: remove the row
   FAIL  clocks       16 of 17 items passed, 935 s
           fail pending/slew/*: nothing fails under the pending row lohr_ddp:clocks:slew/*: remove the row
   FAIL  electrical   19 of 20 items passed, 597 s
           fail pending/slew/*: nothing fails under the pending row lohr_ddp:electrical:slew/*: remove the row

The rows are removed. Run again on the same database with the new
``signoff/pending`` (``--only antenna,slack,clocks,electrical``), slack,
clocks and electrical pass and antenna stands open under its row:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 169 s
   PASS  electrical   19 of 19 items passed, 469 s
   PASS  slack        39 of 39 items passed, 471 s
   PASS  clocks       16 of 16 items passed, 719 s

The one real miss is the antenna check:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 429 s
           fail nets: 3 nets break an antenna rule: scan_in[1] on Metal2 at hold21165/A (ratio 719.30, at most 200.00),
           s_axil_wvalid on Metal2 at hold18384/A (ratio 669.74, at most 200.00),
           u_ring_router/gen_bank[4].u_slice.read_data[4] on Metal2 at u_ring_router/hold21233/A (ratio 566.96, at most 200.00)

Each net feeds a hold delay cell that the ECO placed, and the ECO's two
antenna rounds (73 and 13 diodes) left them. The ECO stage now allows four
rounds, which takes effect at the next pass.

The worst slacks over the modes and corners are +0.166 ns for setup and
+0.009 ns for hold, and the static drop is 0.19% on VDD and 0.18% on VSS.
The run took 47 minutes at 12 jobs, DRC (the front-end, back-end and well
sets side by side, 18 minutes each) and LVS included. Its figures are the
first in ``runs/signoff.csv``, so the record check had nothing to compare.
The run's verdict line:

.. code-block:: text

   SIGNOFF FAIL lohr_ddp (not signed off): 25 passed; failed: antenna, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record
