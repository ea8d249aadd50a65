# Lohr-DDP

Lohr-DDP is the delay-Doppler azimuth processor of a radar-altimeter ASIC. It
takes range-tracked echoes from the digitizer interface (AXI4-Stream, two I/Q
samples a beat), aligns each echo in delay and phase, keeps the last 96 echoes
in a ring of six 1024x64 SRAMs, and for every new echo transforms the newest 64
echoes along slow time, with a Hamming window and a 64-point radix-4 FFT, into
128 range bins of 64 Doppler beams (AXI4-Stream, two beams a beat). An
AXI4-Lite port on cfg_clk carries control, status, counters and the ring test.
It is one flat hard macro on IHP SG13G2, closed at 100 MHz on core_clk.

![Routed layout: Metal2 in blue, Metal3 in red, Metal4 in green, Metal5 in
orange, TopMetal1 in grey, SRAMs as their abstracts](doc/images/routed.png)

The picture is the routed database of run 010 before the ECO stage
(`make final-picture`, drawn by `flow/scripts/final_picture.py`).

The block is **not signed off**. The RTL is frozen at commit `7858d96`
with the outline below. Run 010 took it from synthesis to GDS, and the first
whole `signoff` run on that GDS (run 011) passed every check that ended
except `slack` (hold), `clocks` (two clock pins), `electrical` (bank 0's
read-data nets) and `structure` (two constant response bits, now listed as
intended). Its DRC had not ended after three hours. The ECO
stage then repaired the routed database (run 012). Its timing and layout
sign-off (run 013) leaves hold at -0.012 ns on three endpoints at fast, one
clock pin at 160 ps and two pins 2% over the slew limit. The ECO's margins
were raised for the next pass, which is not yet recorded. `signoff/pending`
lists each miss with its figure.

## Targets and results

| target | requirement | result | from |
| --- | --- | --- | --- |
| window time | at most 9,000 cycles | 8,339 cycles | signoff bench `test=workload`, run 011 |
| dropped echoes at 9 kHz | 0 | 0 | same run |
| logic cells (one lane) | planned 31,000, limit 93,000 (1.5 x 62,000) | 61,159 | signoff size, run 011 (synthesis of run 010) |
| starting utilization | 46% | 46.0% at floorplan | `scripts/check_floorplan.py`, run 006; run 010 has the same netlist area |
| core outline (frozen) | W = 1.3 H | 2,702.88 x 2,079.00 um (1.3001), die 2,738.40 x 2,116.80 um | floorplan of run 010, goals in `signoff/lohr_ddp.toml` |
| setup, func and shift, every corner | no negative slack | met at every corner | signoff slack, runs 011 and 013 |
| hold, func and shift, every corner | no negative slack | -0.012 ns at fast, 3 endpoints (before the ECO -0.283 ns at slow, 171 endpoints at fast) | signoff slack, run 013 (run 011 before) |
| clock-pin slew at typical | at most 150 ps | 160 ps on one pin (222 and 160 ps before the ECO) | signoff clocks, run 013 (run 011 before) |
| slew and capacitance | Liberty limits | slew 2 pins 2% over at slow, capacitance met (41 and 8 pins over before the ECO) | signoff electrical, run 013 (run 011 before) |
| port registers near the mean clock arrival | within 500 ps | met | signoff clocks, run 011 |
| detailed routing, antennas | no violation | none | signoff routing and antenna, run 011 |
| static IR drop | at most 3% per rail | met | signoff ir, run 011 |
| LVS | no mismatch | pass (SRAMs as black boxes) | signoff lvs, run 011 |
| DRC | no marker | the front-end, back-end and well rule sets found no marker; two of the kit's extra rule sets had not ended after three hours | signoff drc, run 011 (unfinished) |
| router-region track use, Metal2 to Metal5 | at most 90% | 85.0% Metal2, 76.4% Metal3, 42.8% Metal4, 32.4% Metal5 | run 010 (`flow/scripts/track_use.tcl`) |
| line and branch coverage | 90% | 98.8% lines, 96.6% branches | signoff coverage, run 011 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | signoff mutants, run 011 |
| equivalence, gate-level bench | pass | pass | signoff equiv, rtl, gatesim, run 011 |
| ring protocol models | no error, under 5 minutes | both pass (206 s, 168 s) | `make model`, commit `6640370` |

## Status

Closed: the specification and interface documents, the bit-exact model and
its cases, the Murphi models of the ring protocol, the full RTL with one lane
(frozen), the twelve-run testbench, the constraints for func and shift, and
the flow from ORFS synthesis through the project's own floorplan, grid,
scan, placement, clock tree, global route, detailed route, ECO and finish
stages to GDS. Run records are in `runs/`.

Open:

- the hold, clock-slew and slew misses of run 013, for which the ECO stage's
  margins were raised. The function, logic and deck checks (DRC, LVS,
  equivalence, gate-level simulation) have not been run on an ECO database,
  and a whole sign-off run of it is still to be made;
- `make signoff` from a clean checkout was run up to the first detailed-route
  pass at commit `ebfbdf8` and then stopped to free the machine, so it has not
  yet run to its end, and the ECO stage came after it;
- three cases of the second review hold on the frozen RTL (DR-12 to DR-14
  in `doc/design_review.rst`): a gap of 512 or more pulses mixes old and new
  echoes in a window, an echo eight places early resynchronizes the ring, and
  a reset asserted alone changes registers that the other clock domain
  samples without a synchronizer. `make directed` runs their tests, and
  two of them fail;
- `LANES = 2` is not implemented and stops elaboration (one lane was chosen at
  the first synthesis);
- four mutant survivors, with reasons in `doc/verification.rst`. Bit 22 of
  the cycle counter needs a run of over 4.2 million cycles to show;
- the detailed router misreads the stored wires of nets to SRAM pins and
  ports once a routed database is read again (DRT-1010), so the ECO stage
  routes those nets again as well.

## Using it

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME=/opt/orfs/flow`), Yosys with read_slang,
Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with
pytest, and rumur for `make model` (`apt-get install rumur`). The IHP SG13G2
PDK is read from `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, `signoff run signoff/lohr_ddp.toml --only
lock,design,bench,mutants,coverage`, the flow through placement, the placed
floorplan check (`scripts/check_floorplan.py`) and `signoff run --early` on the
placed database.

Other targets: `make bench` (lock, design and the twelve bench runs),
`make cases` (regenerates `tests/cases/` from the model), `make model` (the
Murphi models, outside CI), the flow stages `make synth floorplan pdn place
picture cts groute route eco final gds final-picture`, `make views` (the
hand-off set, `doc/integration.rst`), `make xcheck` and `make scan-shift`.

`make signoff` rebuilds everything from a clean checkout to GDS (the flow runs
on 12 threads, `LOHR_THREADS`; results repeat at a fixed count), writes the views, runs the project's own checks on the
final database (four-state check after reset, scan shift through the four
chains, utilization, keep-out and layer checks, track use, the IR feed points
against `signoff/lohr_ddp.power.toml`, and the clock skew and insertion
report) and then `signoff run signoff/lohr_ddp.toml --record`, which writes
`runs/signoff.csv`.

`build/` holds every result and is not committed; every stage reruns when the
content of its inputs changes.

## Documents

- `doc/specification.rst`: the design, its arithmetic, ring rules, budgets and floorplan
- `doc/interface.rst`: ports, registers, resets and outcomes where requests meet
- `doc/integration.rst`: clocks, resets, power and pins as the chip must provide them
- `doc/verification.rst`: the model's case files and the testbench runs
- `doc/ring_protocol.rst`: the Murphi models and their findings
- `doc/design_review.rst`: the review findings and what covers each
