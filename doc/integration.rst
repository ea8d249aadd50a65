Lohr-DDP integration notes
==========================

Lohr-DDP is delivered as one flat hard macro with its supply pins on
TopMetal1. The chip has one instance of it, placed so that its west edge abuts
the digitizer interface and its east edge faces the range-transform block
across a routing channel. This page lists what the chip must provide and what
the block assumes of it. Ports and registers are given in :doc:`interface`.

Clocks
------

The chip divides core_clk by two to make cfg_clk, so each cfg_clk rising edge
follows a core_clk rising edge. The block times the two clocks together and
has no synchronizer between them, so the chip must deliver the cfg_clk edge at
the block's cfg_clk pin no earlier than the core_clk edge at the core_clk pin
and at most 0.6 ns later, at every corner. The block's constraints give cfg_clk
this window as source latency in every mode. A divider whose output lands 0.18
to 0.25 ns (fast) and 0.39 to 0.57 ns (slow) after core_clk fits the window.

In scan shift the chip must bypass its divider, so that both clock ports carry
the tester's 40 ns clock with the same window between them. A divided clock in
shift would halve the cfg_clk chains' shift rate and break the balance of the
four chains.

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - requirement at the pin
   * - core_clk
     - 10 ns
     - 40 ns
     - reference
   * - cfg_clk
     - 20 ns, core_clk divided by two
     - 40 ns, divider bypassed
     - rising edge 0 to 0.6 ns after core_clk's

Resets and test
---------------

core_rst_n and cfg_rst_n are active low and may be asserted asynchronously.
Each is released inside the block through a two-stage synchronizer in its own
domain. The minimum width of each reset and the block's response to it are
given in the resets table of :doc:`interface`.

After power-up both resets must be asserted together, with both clocks
running, for at least four cfg_clk cycles. CONTROL.RING_TEST powers up
unknown and is cleared only by the synchronous copy of cfg_rst_n, at the
latest on the fourth cfg_clk edge after the fall (see :doc:`specification`).
The core domain's copies of it have no reset and follow it within two
core_clk cycles, which the core domain's own two-cycle release covers. A
core domain released earlier could start in the ring test.

The block's handshake outputs fall between clock edges when their reset is
asserted. The digitizer interface and the range-transform block must
therefore be reset by core_rst_n, and the AXI4-Lite master by cfg_rst_n, so
that none of them samples that fall as a transfer.

With test_mode high both resets reach the registers directly, so the tester
controls them. scan_en must be low in functional operation and test_mode low
outside test. The SRAM BIST ports are tied off inside the block,
so the chip tests the ring through the AXI4-Lite ring test (see
:doc:`specification`).

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget outside the block
     - load
   * - echo input (west)
     - core_clk
     - 4.0 ns input delay, 4.0 ns output delay on tready
     - 10 fF
   * - beam output (east)
     - core_clk
     - 5.0 ns output delay, 5.0 ns input delay on tready
     - 30 fF
   * - AXI4-Lite (south)
     - cfg_clk
     - 9.0 ns input and output delay
     - 20 fF
   * - clocks, resets, test (south)
     -
     -
     - 10 fF

Every input is assumed to be driven by an sg13g2_buf_4 or stronger. The budgets
count from the mean clock arrival at the block's registers.

Floorplan and routing
---------------------

The echo pins are on Metal3 on the west edge and the beam pins on Metal3 on
the east edge. The AXI4-Lite, scan, clock, reset and test pins are on Metal2 on
the south edge, in the channels between the south row of SRAMs. The block uses
Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its grid. TopMetal2
belongs to the chip over the whole block.

The north-east corner of the core, 0.2 of the core width by 0.25 of the core
height, is kept free for the chip's process and temperature monitor. The block
places no cell, signal wire or supply strap there. In the abstract the corner
is open from x = 2,179.68 um and y = 1,576.26 um up to the die's north-east
corner, so the block's outline is an L. The obstructions on Metal1 to Metal5
and TopMetal1 and the OVERLAP outline follow that L, and the chip may place
the monitor in the corner and route to it there on every layer. The TopMetal1
straps in the corner's columns stop 1.64 um below it.

The pin positions below are read from the abstract. Every signal pin is 0.2 um
wide and reaches 0.72 um into the block from the die edge.

.. include:: integration_pins.inc

Power
-----

VDD and VSS are block pins on the vertical TopMetal1 straps (2.2 um wide at a
75.6 um pitch). The chip must run horizontal TopMetal2 straps across them. The
block's static IR-drop figure is computed with the supply fed where those
straps cross the block's TopMetal1 pins, assumed to be TopMetal2 straps of VDD
and VSS every 100 um, each 10 um wide. The static drop of 3% per rail is the
sum of the chip's drop down to the TopMetal2 straps and the block's drop from
them to its cells. The block's share is 1%, against its figure of 0.216%
(2.589 mV, run 029, release 1.1), so that the chip keeps the larger part for
its longer path from the pads. The chip must therefore hold its own drop to the TopMetal2 straps
over the block within 2% per rail.

Hand-off views
--------------

``make views`` writes the hand-off set into ``build/views/`` from the final
database: the LEF abstract (Metal1 to Metal5 and TopMetal1 obstructed and an
OVERLAP outline, all in the L shape around the keep-out, nothing on
TopMetal2), the netlist without fill, the SDC of each mode as written by
OpenSTA (port delays as fixed values with their reference pins), SPEF for
each corner (``lohr_ddp.spef`` nominal for typical, ``lohr_ddp_slow.spef`` and
``lohr_ddp_fast.spef`` with the capacitance unit scaled to 1.12 and 0.88, as
the sign-off timing takes them), and Liberty timing models at the
slow, typical and fast corners, each as a late model ``lohr_ddp_CORNER.lib``
and an early model ``lohr_ddp_CORNER_early.lib``. Each model is written in a session with only
its corner's libraries loaded, because with several corners loaded the fast
model takes the slow clock-to-output delays, and from the functional SDC
without clock uncertainty. Every input pin is characterized with the slew of
an sg13g2_buf_4 driver but without its delay, which the chip counts at the
pin. The block's derates are added to every input's setup and hold arcs,
because the chip's cell and net derates never reach those arcs, while the
clock-to-output arcs stay nominal for the chip to derate. ``write_timing_model``
gives each output one arc per clock edge, from the latest path, and the early
path to a port is faster even where it is the same path, because the kit's
pins give a capacitance range whose low end early timing takes: on run 020's
database, 0.07 ns (fast) to 0.11 ns (slow). The early model is the late one
with each clock-to-output arc moved by the early minus the late arrival at
that port, for each clock and edge, taken in the same session without derates
or source latency. The chip reads the late model for late (max) timing and the
early model for early (min) timing at each corner: ``read_liberty -max`` and
``read_liberty -min`` in OpenSTA, ``set_min_library`` elsewhere. Two arcs in
one cell do not serve: OpenSTA keeps the first arc's delays for both. VDD and VSS appear
in the models as plain input pins and must be left unconnected in timing. The
GDS is the finish stage's ``build/flow/6_final.gds``. ``make check-lef``
checks the abstract against the final database's die and keep-out and the
port table of :doc:`interface`, and ``make signoff`` runs it after the views.

The port delays of the SDC refer to register clock pins inside the block,
which a chip timed with the model cannot see. ``make check-liberty`` puts each
model in a wrapper, offsets every port delay by the clock arrival that the
flat timing takes at its reference pin, and compares the setup and hold slack
of every input and the arrival and slack of every output with the flat timing
of the same database at that corner, within 25 ps. The setup slack of the
resets is not compared, because their budget is a maximum delay without clock
latency. The wrapper reads each corner's late model with ``-max`` and its
early model with ``-min``. On run 020's database the check failed with the
late models alone (804 problems: output hold and earliest clock-to-output 73
to 109 ps late) and passes with the early models, worst difference 18 ps. The
setup arcs of the resets carry no derate.

The views of release 1.1 come from run 029's final database, which sign-off
passed. ``make check-lef`` passed on them (6 of 6), the pin table above is
generated from their LEF (``scripts/gen_pin_table.py`` on run 029's LEF gives
the committed table unchanged), and ``make check-liberty`` passed with a worst
difference of 22 ps. Release 1.0's views came from run 023's final database
(worst difference 18 ps).
