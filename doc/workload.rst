Lohr-DDP sustained workload
===========================

Lohr-DDP transforms one window of the newest 64 echoes for every new echo,
so at the 9 kHz pulse rate it must finish a window in each pulse period of
11,111 core_clk cycles. The locked limits hold the window time to at most
9,000 cycles (``bench_window_cycles``) and the dropped echoes to none
(``bench_dropped_echoes``). Both figures come from the ``workload`` run of
the main testbench (``+test=workload``), which is also the run whose
activity gives the sign-off power. All cycle counts below are core_clk
cycles at 10 ns.

Runs
----

Every figure in this document names one of these runs. The RTL, the case
files and the model are the same at both commits, and the testbench differs
only in its register checks.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - design
   * - run 021
     - ``make signoff`` at commit 778c46d (``signoff run --record``)
     - RTL in the bench, the synthesized and the final netlist in the
       gate-level bench, the final netlist for the activity
   * - RTL run
     - ``make workload`` at commit a77848d
     - RTL
   * - netlist run
     - ``make workload WORKLOAD_NETLIST=build/signoff/lohr_ddp/gatesim/final/flat.sv``
       at commit a77848d
     - the final netlist of run 017, as the sign-off command flattened it

Run 021's bench printed only the largest window time. The per-window
figures come from the RTL run and the netlist run, whose bench prints each
window as it reads WINDOW_CYCLES.

Workload
--------

The stream is ``tests/cases/workload``, written by ``model/gen_cases.py``.

.. list-table::
   :header-rows: 1

   * - property
     - value
   * - echoes
     - 79 (tags 100 to 178), every one accepted
   * - ring fill
     - tags 100 to 163 at the full input rate, one echo about every 155
       cycles, 9,900 cycles in all
   * - pulse rate
     - tags 164 to 178 at one echo every 11,111.1 cycles (9 kHz), 15 pulse
       periods
   * - echo length
     - 75 to 100 data beats (150 to 200 samples), with the 128 kept samples
       starting at offset 0 to 40
   * - reordering
     - drawn within 8 places in each of the two parts. An echo arrives at
       most six pulses behind the newest tag that has arrived before it (tag
       107 after 113). Tag 167 arrives four pulse periods
       late, after 168, 169, 171 and 172, and tag 174 three periods late.
   * - windows
     - 16, from tags 100 to 163 up to tags 115 to 178
   * - window overlap
     - consecutive windows share 63 of their 64 echoes
   * - input idle time
     - about 10,950 cycles of each pulse period at 9 kHz
   * - length
     - 207,489 cycles (2.07 ms), reset included

The late echoes hold the window frontier back, and the windows that were
waiting then open together and are transformed back to back. The run
therefore has three kinds of spacing between windows at the beam output: a
pulse period, a wait for a late echo, and no gap at all.

Checks
------

The run is exact, so every window must arrive in the expected order. The
testbench compares each window's 4,096 beats with the model through the
window's CRC-32 (``windows.hex``), and the first window beat by beat with
``first_window.hex``. It checks tuser and tlast on every beat. Each
window's first beat must come within 400 cycles of the last beat of its
latest echo, or within 100 cycles of the previous window's last beat,
whichever is later. After each window it reads WINDOW_CYCLES, which must
exceed the window's first-to-last beat span by at most 400 cycles. At the
end it reads the event counters, and WINDOW_CYCLES_MAX must equal the
largest WINDOW_CYCLES read.

.. list-table:: Counters expected by ``counters.hex`` and read at the end
   :header-rows: 1

   * - counter
     - value
   * - ECHOES_ACCEPTED
     - 79
   * - ECHOES_DROPPED
     - 0
   * - DROPPED_LOCKED
     - 0
   * - RESYNCS
     - 1 (the first header after reset)
   * - WINDOWS_OPENED
     - 16
   * - ECHOES_TRUNCATED
     - 0

Window times
------------

The RTL run and the netlist run print the same table. The first beat is
the core cycle counted by the testbench from its start.

.. list-table:: Windows of the RTL run
   :header-rows: 1

   * - window
     - last tag
     - first beat
     - cycles after the previous first beat
     - WINDOW_CYCLES
   * - 0
     - 163
     - 10,152
     -
     - 8,339
   * - 1
     - 164
     - 20,976
     - 10,824
     - 8,339
   * - 2
     - 165
     - 32,087
     - 11,111
     - 8,339
   * - 3
     - 166
     - 43,192
     - 11,105
     - 8,339
   * - 4
     - 167
     - 98,757
     - 55,565
     - 8,339
   * - 5 to 10
     - 168 to 173
     - 106,949 to 147,909
     - 8,192 each
     - 8,339 each
   * - 11
     - 174
     - 165,431
     - 17,522
     - 8,339
   * - 12 to 15
     - 175 to 178
     - 173,623 to 198,199
     - 8,192 each
     - 8,339 each

Where windows follow a pulse period apart, each first beat comes 2,634 to
2,921 cycles after the previous window's last beat. Before window 4 the gap
is 47,375 cycles, while the frontier waits for tag 167, and before window
11 it is 9,332 cycles. In the two back-to-back stretches (windows 4 to 10
and 11 to 15) a window's first beat comes two cycles after the last beat
of the one before, as any two beats of a window do.

.. list-table:: Workload figures
   :header-rows: 1

   * - figure
     - RTL run
     - netlist run
     - run 021
   * - window time, minimum
     - 8,339
     - 8,339
     - not printed
   * - window time, mean
     - 8,339
     - 8,339
     - not printed
   * - window time, maximum (budget 9,000)
     - 8,339
     - 8,339
     - 8,339 in the bench and in each of the eight gate-level runs
   * - windows received
     - 16
     - 16
     - 16
   * - echoes dropped (ECHOES_DROPPED)
     - 0
     - 0
     - 0
   * - beams compared bit for bit (first window)
     - 8,192, none differ
     - 8,192, none differ
     - not printed, the run passes the same check
   * - windows equal to the model by CRC-32
     - 16
     - 16
     - 16
   * - run length in cycles
     - 207,489
     - 207,489
     - 207,489

The largest window time leaves 661 cycles (7.3%) of the 9,000-cycle
budget. It is the same for every window, because with the beam output
always ready neither the read sequence nor the pipeline latency depends on
the data or on a window waiting in the queue.

A beam carries 20-bit I and Q, so the 8,192 beams of the first window are
327,680 bits compared with the model. The other 15 windows (122,880 beams)
are compared through their CRC-32 only.

Pulse rate
----------

The run sustains 9 kHz over its 15 pulse periods with no dropped echo. In
those periods an echo arrives at most five pulses behind the newest tag that
has arrived before it (tag 167 after 172). No run at a higher pulse rate
has been made. Windows that queue behind a late echo leave the beam output
8,192 cycles apart, which is one ring read per cycle, so the transform
keeps pace with pulse rates up to 100 MHz / 8,192 = 12.2 kHz. If windows
did not overlap in the pipeline, the 8,339 cycles of one window would allow
12.0 kHz.

Final netlist
-------------

The sign-off gate-level bench covers the workload run. In run 021 it ran
``test=workload`` on the synthesized netlist (``build/flow/1_synth.v``) and
on the final netlist, each from three random starts and from all ones, and
all eight runs passed with WINDOW_CYCLES_MAX 8,339, 16 windows and no
dropped echo (``build/signoff/lohr_ddp/gatesim``). The netlist run repeated the
workload on run 017's final netlist from one random start and printed every
window. Its table equals the RTL run's in every figure.

The gate-level simulations use cells without delay, so they check the
netlist's function. Timing at 100 MHz rests on the sign-off timing check
of run 021 (setup +0.471 ns at slow, hold +0.054 ns at worst).

Power
-----

The sign-off power check of run 021 takes its activity from
``test=workload`` on the final netlist, over the whole run (2,074,887 ns),
and annotated all 270,260 pins. It computes the power at the typical
corner (typ_1p20V_25C, 1.20 V, 25 C) in mode func, with the typical
parasitics of the final database (``build/signoff/lohr_ddp/power``).

.. list-table:: Power at the workload's activity (run 021, typ_1p20V_25C)
   :header-rows: 1

   * - part
     - mW
   * - internal
     - 44.19
   * - switching
     - 17.58
   * - leakage
     - 0.03
   * - total
     - 61.80
   * - of which the clock network
     - 24.48
   * - of which registers
     - 24.56
   * - of which combinational cells
     - 12.03
   * - of which the six SRAMs
     - 0.73

The run used 128.2 uJ in 2.07 ms. The activity comes from a simulation
without cell delays, so glitch power is left out. The figure is the
average of the whole run, which includes the reset, the ring fill and the
47,375-cycle wait. The transform reads for 131,072 of the run's 207,489
cycles (63%), against 74% at a steady 9 kHz, so the power at a steady
9 kHz can be somewhat higher. No power was computed at the slow or fast
corner.

Rerunning
---------

``make workload`` builds the main testbench and the RTL with Verilator
5.046, the simulator of the sign-off bench, in ``build/workload/rtl`` with
two build jobs, runs ``+test=workload +period_ns=10``, and prints the
window table and the figures above. It took 58 s to build and 4 s to run.
``WORKLOAD_NETLIST`` names a flattened netlist instead of the RTL, which
runs in ``build/workload/netlist`` from a random start (216 s to build,
23 s to run). ``scripts/workload/figures.py`` reads the log and fails when
it does not end with BENCH PASS, holds an error, lacks a window line, or
when its figures disagree with one another. Run 017's figures are in
``runs/signoff.csv`` and in its sign-off report
(``build/signoff/lohr_ddp/report.json``).

Open points
-----------

At 9 kHz the workload's reordering stays below the eight pulses that the
ring allows. Eight-place reordering is covered by the ``reorder`` run and
the ``early_by_eight`` directed case, but not at 9 kHz. The pulse
rate above 9 kHz is derived from the back-to-back windows and was not run.
The power is at the typical corner only and leaves out glitches.
