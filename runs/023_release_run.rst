023 Release run
===============

``make signoff SIGNOFF_JOBS=12`` ran in a fresh clone of commit 4fb1dba, the
release commit, with an empty ``build/`` and the flow on 12 threads. This is
the command that run 021 left short of: there, the sign-off command passed but
``make signoff`` failed its own timing-model check for want of the models. The
machine was a new one of the same kind (15 cores). The run started at 10:41
and ended at 13:04 (2 h 23 min), with make's exit status 0.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1785 s
   SIGNOFF PASS lohr_ddp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   exit 0

.. list-table:: Stages, this run against run 021
   :header-rows: 1

   * - stage
     - run 021, s
     - run 023, s
   * - synthesis
     - 347
     - 218
   * - floorplan, grid, placement
     - 3 + 5 + 342
     - 2 + 3 + 177
   * - tree
     - 25 + 607
     - 21 + 393
   * - global route
     - 1,057
     - 548
   * - detailed route
     - 2,632
     - 1,559
   * - ECO, first and second round
     - 30 + 2,025, 34 + 1,858
     - 25 + 1,303, 31 + 1,320
   * - finish and GDS
     - 136 + 22
     - 145 + 18

Every figure of the flow's stage reports, of ``make hold-report``, of ``make
correlation`` and of the sign-off report that run 021's record and
``runs/signoff.csv`` give is the same here: the global route at -0.290 ns
setup at slow, the routed extraction before the ECO at +0.436 ns setup and
-0.118 ns hold, 3,138 hold buffers in the same groups, sign-off setup
+0.471 ns at slow (typical +2.734, fast +3.415; shift +2.529 at slow and
+7.457 at fast), hold +0.054 ns at fast (+0.159 at slow, +0.094 at typical),
61,098 logic cells, 1,529,389 um2 of cell area, clock skew 1.335 ns, IR drop
0.20% (2.34 mV), 61.80 mW at typical at the workload's activity, no DRC,
router or antenna violation, LVS pass. Run 021's databases were not kept, so
they were not compared byte for byte, but ``make final-picture`` on this
run's ``6_final.def`` drew a PNG byte for byte equal to
``doc/images/routed.png``, which run 021 drew. The stage times differ because
this machine is faster.

Own checks
----------

Each ran inside ``make signoff`` and passed: ``check-lef`` (6 of 6),
``check-liberty`` (below), ``xcheck``, ``scan-shift-final`` (four chains of
2,667 to 2,668 flops, 176 bits each, 2,844 cycles), ``check-floorplan-final``
(7 of 7), ``track-use`` (85.3% on Metal2), ``power-sources`` (the feed points
equal ``signoff/lohr_ddp.power.toml``), ``clock-report``, ``hold-report`` and
``correlation``.

.. code-block:: text

   tolerance 25 ps, model minus flat, slack and delay in ns
   corner ports  figure   count    worst      flat    model  port
   slow   input  hold       141  -0.0182    0.4721   0.4539  s_axis_echo_tdata[14]
   slow   input  setup      139   0.0178    2.5614   2.5792  s_axis_echo_tlast
   slow   output setup      136  -0.0180    4.8883   4.8703  s_axis_echo_tready
   fast   input  hold       141  -0.0153    0.1345   0.1192  s_axis_echo_tdata[10]
   fast   output out_min    136   0.0154    2.1037   2.1191  s_axis_echo_tready
   liberty check: PASS

The worst difference at any corner is 18 ps (the input hold of
``s_axis_echo_tdata[14]`` at slow), as in run 021.

Flow against sign-off
---------------------

``make correlation``, worst 200 endpoints of each check, final database:

.. code-block:: text

   check        corner  ends missing signoff wns  flow wns mean diff max |diff|  within
   setup        slow     200       0       0.471     0.069     0.000      0.051     199
   setup        fast     200       0       3.415     3.437     0.002      0.022       0
   hold         slow     200       0       0.159     0.159     0.000      0.000     200
   hold         fast     200       0       0.054     0.055    -0.000      0.001     200

The 200 worst setup endpoints at fast are output ports, which the flow read
20 to 22 ps worse than sign-off. This run traced it on
``m_axis_beam_tdata[60]`` (flow 4.358 ns, sign-off 4.380 ns), reporting the
path once as the flow's finish stage loads the database (both corners in one
session, ``constraints/lohr_ddp.sdc``, the flow's SPEF) and once as sign-off
does (the fast corner alone, ``constraints/func.sdc``, sign-off's SPEF). The
data arrival is the same in both (2.3651 and 2.3652 ns). The required time
differs, because the output delay counts from a reference clock pin that
``at_mean_arrival`` of the sign-off command's SDC helper picks as the register
whose arrival lies nearest the mean at every loaded corner. With one corner
loaded, sign-off picks ``u_ring_router/gen_bank[2].u_slice.read_data[42]``
(2.0450 ns at fast); with slow and fast loaded, the flow picks
``u_phase_align/phase_i[7]`` (2.0233 ns at fast). The 21.7 ps between those
two arrivals is the difference. The flow's single SDC cannot pick a pin for
each corner in a two-corner session, so this residual stays; it is on ports
with 3.4 ns of slack.

Release bars
------------

``signoff run signoff/lohr_ddp.toml --release --out build/signoff/release -j 4``
ran in the same clone on the same build, at commit 4fb1dba.
It started at 13:07, beside run 024, and ended at 13:52:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 527 s
   PASS  mutants      2 of 2 items passed, 2724 s
           note: survivor 3 (all): rtl/ring_ctrl.sv:332: '!header_valid && !resync_pending' inverted, in the logic of u_ring_ctrl.gap_expired
           note: survivor 13 (all): rtl/echo_demux.sv:75: u_echo_demux.header_valid is never reset
           note: survivor 96 (control): rtl/csr_core.sv:102: 'request_index[3:0] <= 4'd9' stuck at 1, in the logic of u_csr_core.counter_read
           note: survivor 98 (control): rtl/xform_seq.sv:99: u_xform_seq.read0_valid is never reset
           note: survivor 109 (control): rtl/csr_core.sv:249: bit 22 of 'cycle + 32'd1' stuck at 1, in the logic of u_csr_core.cycle (Yosys's $add, pin Y, bit 22 of 32)
   SIGNOFF PASS lohr_ddp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The main testbench alone covers 98.9% of lines (1,032 of 1,044) and 98.2% of
branches (442 of 450), and catches 28 of 30 mutants (one more proved
equivalent) and 17 of 20 in control logic, against bars of 90%, 90%, 85% and
70%. These are run 021's figures. The survivors are the five that
``doc/verification.rst`` explains; 3 and 109 are caught only by the extra
benches, which a release does not count.
