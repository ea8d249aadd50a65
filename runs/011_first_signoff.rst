011 First whole sign-off run
============================

``signoff run signoff/lohr_ddp.toml --record -j 6`` was run at commit
a3b4e7c on the final database and GDS of run 010, before the ECO stage
existed. It is the first run of every check on a routed layout. Its DRC
had not ended when this record was written, so the run has no verdict yet
and ``runs/signoff.csv`` has not been written.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures and misses
   * - lock, design, size, bench
     - pass
     - window 8,339 cycles, no dropped echo
   * - coverage, mutants
     - pass
     - 29 of 30 and 17 of 20 mutants caught, four survivors
   * - gatesim, equiv, rtl
     - pass
     - rtl rests on random cycles for 6 of 33,847 compare points
   * - structure
     - fail
     - ``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are constant
   * - crossings, placement, macros, grid, routing, antenna
     - pass
     -
   * - power, ir
     - pass
     - static drop within 3% on VDD and VSS from the 716 and 721 feed points
   * - lvs
     - pass
     - the SRAMs are black boxes
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     -
   * - slack
     - fail
     - hold -0.283 ns at slow, -0.176 ns at fast (171 endpoints); output
       hold -0.046 ns on ``s_axil_rdata`` (7 endpoints) at fast; setup met
       at every corner
   * - clocks
     - fail
     - clock-pin slew at typical 222 ps and 160 ps (limit 150 ps) on two
       registers
   * - electrical
     - fail
     - 41 pins over the slew limit and 8 over the capacitance limit at slow,
       all on the read-data nets of bank 0
   * - drc
     - not ended
     - the front-end, back-end and well rule sets and four of the kit's six
       extra rule sets ended with no marker; the other two extra sets were
       still running after three hours, on one core each

Causes
------

The hold misses are of three kinds. Most lie on scan data pins (SCD), where
a chain passes between registers whose clocks arrive apart, such as
``u_fft/u_stage1.delay_line[1][180]`` to ``u_fft/u_stage1.position[4]``
(-0.283 ns at slow). Bank 4's read-data registers miss hold into
``u_ring_router/read0_data`` at fast. The core_clk to cfg_clk crossing of the
ring read data (``u_csr_core/response_data`` to ``u_csr/ring_rdata_hi``)
misses by up to 0.025 ns at fast, which is the case that DR-8 asks about. All
come from the clock tree arriving about 0.5 ns earlier and more unevenly on
routed wires than on the estimates that the earlier hold repairs used.

The slow clock edges belong to ``u_beam_out/window_beams_done`` and
``u_fft/u_stage1.delay_line[0][141]``, which the tree builder hung on upper
tree nets about 200 um from their ``sg13g2_buf_16``. The next worst clock
pin has 109 ps.

Bank 0 lies in the south-west corner, so its read-data registers drive
long nets towards the read multiplexer. The repairs before routing saw them
within the limits on estimated wires.

The structure miss is by design: the AXI4-Lite slave answers OKAY or SLVERR
only, and bit 0 of both responses is constant. The configuration now lists
them under ``[[allow]]``.

Fix
---

``flow/scripts/eco.tcl`` is a new stage between detailed routing and
finish. It reads the routed database with parasitics that
``eco_extract.tcl`` extracts in a session of its own, repairs slew and
capacitance with 20% margins (the slow corner has 1.12 times the nominal
capacitance), repairs hold with a 0.05 ns margin, buffers each register
clock pin slower than 0.2 ns at slow, places only the new and changed cells,
and routes their nets again. Run 012 records it.
