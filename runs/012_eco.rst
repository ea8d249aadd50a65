012 ECO on the routed database
==============================

The ECO stage (``make eco``, ``flow/scripts/eco_extract.tcl`` and
``eco.tcl``) ran on run 010's routed database at 8 threads, followed by the
finish and GDS stages. It repairs what run 011 found, with parasitics from
the flow's own extraction, and routes only what it changed, plus the nets to
SRAM pins and ports.

Attempts
--------

The first two attempts stopped in the detailed router with DRT-1010
(unsupported non-orthogonal wire), 48 times, on nets at the SRAM pin edges
(y = 355.23 um and 1,757.28 um) and at the east ports, such as
``m_axis_beam_tdata[4]`` from (2,737.92, 707.28) to (2,716.32, 707.70) on
Metal3. A scan of every stored wire of ``7_route.odb`` with the wire
decoder found no segment that changes both x and y, so the router misreads
these wires when it reads a routed database again. Extraction in the same
session was ruled out, because the second attempt had none. The stage now
destroys the wires of every net to an SRAM pin or a port as well, 3,289
nets in all, and the router routes them again from their guides.

Repair
------

.. code-block:: text

   [INFO RSZ-0034] Found 50 slew violations.
   [INFO RSZ-0035] Found 3 fanout violations.
   [INFO RSZ-0036] Found 24 capacitance violations.
   [INFO RSZ-0038] Inserted 67 buffers in 75 nets.
   [INFO RSZ-0046] Found 464 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 391 hold buffers.
   eco: 1 clock pins buffered
   eco: 461 cells added or changed, 3289 nets to route again

Only one clock pin was slower than 0.2 ns at slow on the flow's nominal
extraction (``u_fft/u_stage1.delay_line[0][141]``). The other pin that run
011 found, ``u_beam_out/window_beams_done`` at 160 ps at typical, stayed
below that threshold, so the threshold is too high for sign-off's 150 ps at
typical.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3086.
   [INFO DRT-0199]   Number of violations = 1348.
   [INFO DRT-0199]   Number of violations = 1233.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 33 net violations.
   [INFO GRT-0015] Inserted 35 diodes.

``check_antennas`` then found 33 violations. The first antenna round (35
diodes) ended with no routing violation and 3 antenna violations, and the
second (3 diodes) with none of either. Finish and GDS followed. The flow's
own extraction of the result reads every corner clean:

.. code-block:: text

   corner   setup_wns_ns   setup_tns_ns    hold_wns_ns    hold_tns_ns
   slow            0.347          0.000          0.088          0.000
   fast            3.390          0.000          0.017          0.000

The scan shift simulation passed through all four chains of the final
netlist, ``scripts/check_floorplan.py`` passed its seven checks, and the
feed points written again from the final grid equal
``signoff/lohr_ddp.power.toml``. Every SRAM now gets its clock ahead of
its slice's earliest register at both corners (leads of 0.12 to 0.35 ns at
slow and 0.02 to 0.15 ns at fast). Run 013 is the sign-off of this database.
