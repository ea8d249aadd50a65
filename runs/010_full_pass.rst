010 First full pass
===================

The RTL of commit 7858d96 (with the ``m_axis_beam_tuser`` reset of d81728c)
went through every stage of the flow from synthesis, at 8 threads:
``make -f flow/flow.mk synth floorplan pdn place cts groute``, then ``route
final gds final-picture``. Synthesis gave the same 61,159 logic cells and
1,000,438 um2 (without the synthesis buffers) as run 005, so the outline is
unchanged at 2,702.88 um by 2,079.00 um of core.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS, slow (ns)
     - hold WNS, slow / fast (ns)
     - notes
   * - synthesis
     - 548 s
     -
     -
     - 61,159 logic cells, 10,792 registers
   * - placement
     - 632 s
     - -0.05 (12 endpoints), ideal clocks
     -
     - 51% utilization after repair
   * - clock tree
     - 52 s and 622 s
     - +0.001
     - 0.033 / 0.027
     - 1,652 and 203 hold buffers in two rounds
   * - global route
     - 1,161 s
     - -0.101 (8 endpoints)
     - 0.031 / 0.014
     - no overflow, Metal2 use 85.0%, 139 diodes and 147 jumpers for 198 antenna violations
   * - detailed route, first pass
     - 59 min
     -
     -
     - 0 violations after five iterations

Clock tree
----------

The core_clk registers (without gates and SRAMs) arrive over 1.06 ns at slow,
against 1.28 ns in run 007, and cfg_clk's mean lies 0.26 ns ahead of
core_clk's. Every SRAM now gets its clock ahead of the earliest register of
its bank slice at slow (leads of 0.05 to 0.36 ns). At fast, bank 1 clocks
0.05 ns after its earliest slice register.

.. code-block:: text

   clock     corner  sinks   min_ns  mean_ns   max_ns  skew_ns
   core_clk  slow    10444    3.951    4.606    5.014    1.063
   core_clk  fast    10444    2.061    2.302    2.792    0.731
   cfg_clk   slow      199    4.233    4.343    4.398    0.165
   cfg_clk   fast      199    2.012    2.083    2.114    0.102

Global route
------------

The worst setup paths at global route run from
``u_hamming_window/windowed_q[1]`` into ``u_fft/u_stage1`` (-0.101 ns, then
-0.060 ns). Router-region use was 85.0% on Metal2, 76.4% on Metal3, 42.8% on
Metal4 and 32.4% on Metal5, against the 90% target.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20357.
   [INFO DRT-0199]   Number of violations = 3422.
   [INFO DRT-0199]   Number of violations = 2580.
   [INFO DRT-0199]   Number of violations = 124.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 30 antenna violations.
   [INFO GRT-0015] Inserted 37 diodes.

The first pass took 59 minutes, against 43 in run 009, because a second
flow run of the same stages shared the machine.

The 37 diodes took a second detailed route (346 violations after its first
iteration, none after its fourth). One antenna violation remained, and two
more diodes took a third. ``repair_antennas`` then found no violation but
still reported a change, so the stage ran a fourth pass, which ended clean.
``check_antennas`` found no net or pin violation. The route stage took
9,218 s in all.

Finish
------

Fill, the final database and the GDS took 226 s and 34 s. The flow's own
extraction (one nominal rule set for both corners) gave setup +0.558 ns at
slow but hold misses at both corners.

.. code-block:: text

   corner   setup_wns_ns   setup_tns_ns    hold_wns_ns    hold_tns_ns
   slow            0.558          0.000         -0.336         -2.128
   fast            3.521          0.000         -0.170         -4.093

   setup violations 0
   hold violations   148

On routed wires the core_clk registers arrive between 3.36 and 4.63 ns at
slow (mean 4.14 ns), against 3.95 to 5.01 ns (mean 4.61 ns) on the
estimates after the clock tree, so the hold repair of the clock-tree and
global-route stages no longer holds everywhere.
