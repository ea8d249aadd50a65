018 Flow timing against sign-off
================================

Run 017's final database read +0.203 ns of setup at slow in the flow's own
extraction and +0.031 ns at sign-off. This run times that database again in
two OpenROAD sessions with the functional constraints (``func.sdc``), once as
the finish stage did and once as sign-off does, and compares the worst 200
endpoints of each check and corner with sign-off's ``sta.tsv`` of run 017
(``scripts/correlation/compare.py``).

Two differences explain the gap. The platform's ``setRC.tcl`` sets every cut
layer to a tenth of the kit's resistance (2 ohm a Via1 to Via4 cut against 20
in the technology LEF) and writes that into the database, so the flow's
extraction read vias at a tenth of their resistance. Sign-off also scales the
extracted capacitance by 1.12 at the slow corner and by 0.88 at the fast one,
the spread of the kit's other rule sets, where the flow read the nominal
figures at both.

.. code-block:: text

   Via1 2.0          database after setRC.tcl, ohm a cut
   Via1   RESISTANCE 20 ;                      technology LEF
   *C_UNIT 1.12 PF   sign-off's slow SPEF header

``flow/scripts/parasitics.tcl`` now gives the cut layers the LEF's figures
back, scales the estimates of each corner (``set_layer_rc`` and
``set_wire_rc -corner``) and writes a scaled copy of every extraction for each
corner. Every stage from placement on uses it (commit aa31e25), and so do the
views (a14a05c).

.. list-table:: Worst 200 endpoints against sign-off, run 017's final database, ns
   :header-rows: 1

   * - check, corner
     - sign-off WNS
     - flow WNS before
     - max difference before
     - within 20 ps before
     - flow WNS after
     - max difference after
     - within 20 ps after
   * - setup, slow
     - 0.031
     - 0.487
     - 0.561
     - 0
     - 0.031
     - 0.036
     - 199
   * - setup, fast
     - 3.426
     - 3.407
     - 0.119
     - 133
     - 3.435
     - 0.008
     - 200
   * - hold, slow
     - 0.182
     - 0.164
     - 0.053
     - 155
     - 0.182
     - 0.000
     - 200
   * - hold, fast
     - 0.049
     - 0.077
     - 0.057
     - 160
     - 0.048
     - 0.002
     - 200

The one endpoint over 20 ps after the change is
``u_echo_demux/echo_discarded$_DFF_PN0_/D`` (setup at slow, 0.482 ns at
sign-off, 0.518 in the flow). It is 0.45 ns from the worst path and was not
traced further. The flow times both corners in one session and sign-off one
corner a session.

The finish stage read +0.203 ns because its constraints leave ``scan_en``
free, so its worst path was a shift path. Timed with ``func.sdc`` the old
method read +0.487 ns.

Hold buffers
------------

``flow/scripts/hold_buffers.tcl`` classifies every hold buffer of a database
by the worst hold path through it, and names the stage that added it by the
earlier databases of the run. On run 017's final database, with the
extraction above:

.. code-block:: text

   group                                tree   groute      eco     eco2    total
   core_clk and cfg_clk crossings        314        0       49        3      366
   input ports                           233       11       16        1      261
   other registers                       238       61      162        3      464
   output ports                           41        0       15        2       58
   scan data                             915       85      498       15     1513
   sram bank 0 inputs                     63        0        0        0       63
   sram bank 1 inputs                    161        0       42        0      203
   sram bank 2 inputs                     78        3       61        0      142
   sram bank 3 inputs                    145        0        1        0      145
   sram bank 4 inputs                     73        0       30        1      104
   sram bank 5 inputs                     78        2       41        0      121
   total                                                                    3440

Scan data is the largest group. Skew between neighbours of a chain does not
explain it: 7,818 of the 10,663 hops between chain flops have their clocks
within 0.05 ns of each other at slow, and in 590 of the 1,878 hops that carry
a hold buffer the capturing flop is clocked no later than the launching one
(827 within 0.05 ns after it). Timed
without its buffer, such a hop
(``u_fft/u_reorder.gen_entry[18].word[16]`` into ``u_beam_out/beam_count[0]``)
keeps 0.10 ns of hold at fast and 0.37 ns at slow. The buffers went in at the
tree stage, on the clock arrivals that stage read, and nothing takes them out
once routed arrivals no longer need them.

The SRAM groups follow the lead of each bank's SRAM clock (run 017: bank 0
0.73 ns at slow with 63 buffers, bank 1 -0.21 ns with 203). The tree stage
estimated the parasitics before it propagated the clocks, and the estimate
leaves out the nets of ideal clocks. Every arrival that it used to balance the
register branch and to choose the SRAM taps lacked its clock wires: bank 0's
``A_CLK`` read 3.81 ns that way and 4.98 ns with the wires, on the same
database. The stage now propagates the clocks first (commit 7f1bb24).

Not run: the correlation of the global-route, route and ECO stages, which the
next full run records (``make correlation``).

``scripts/correlation/compare.py`` stops with an error on a line it cannot
read (tried on a one-line file: ``/tmp/bad.tsv:1: unreadable line``, exit 1).
It also stops on a sign-off folder without ``sta.tsv`` and on a check with no
slack lines, which was not tried.
