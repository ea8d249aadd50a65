013 Sign-off of the ECO's database
==================================

``signoff run signoff/lohr_ddp.toml --only timing,layout,structure -j 6
--out build/signoff/eco`` was run on the final database and GDS of run 012
(commit cfc977d, with the ECO stage of 8e75058). The function, logic,
decks and project groups were not run on it, so its DRC, LVS, equivalence
and gate-level simulation are open. The run was not recorded in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - item
     - run 011, before the ECO
     - run 013, after it
   * - hold, func and shift
     - -0.283 ns at slow, -0.176 ns at fast (171 endpoints)
     - -0.012 ns at fast (3 endpoints), met at slow and typical
   * - output hold
     - -0.046 ns at fast (7 endpoints)
     - met
   * - setup
     - met
     - met
   * - clock-pin slew at typical
     - 222 ps and 160 ps
     - 160 ps (``u_beam_out/window_beams_done``)
   * - slew at slow
     - 41 pins up to 2.991 ns
     - 2 pins at 2.558 ns (limit 2.507 ns)
   * - capacitance
     - 8 pins up to 337.5 fF
     - met
   * - structure
     - two constant outputs
     - pass, listed under ``[[allow]]``

The three hold misses left run from bank 4's read-data registers into
``u_ring_router/read0_data`` at fast. The flow's extraction read +0.017 ns
at fast on the same paths, so sign-off's minimum-RC corner sits about
0.03 ns below it. The remaining slow clock pin stayed under the ECO's
0.2 ns threshold at slow on nominal wires.

For the next pass the ECO stage repairs hold with a 0.08 ns margin, slew
and capacitance with 30% margins, and buffers every register clock pin
slower than 0.15 ns at slow. ``signoff/pending`` carries the figures of this
run.
