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

The picture is the final database of run 029, the release run of release
1.1, drawn by
`flow/scripts/final_picture.py` (the script of `make final-picture`).

Releases are named by commit.

| release | commit | release run | release bars |
| --- | --- | --- | --- |
| 1.1 | `6c5b8f7` | run 029, `make signoff` from a fresh clone in an empty `build/`, exit status 0, SIGNOFF PASS with 29 checks | SIGNOFF PASS with 30 checks, `signoff run signoff/lohr_ddp.toml --release` on run 029's build |
| 1.0 | `4fb1dba` | run 023, `make signoff` from a fresh clone in an empty `build/`, exit status 0, SIGNOFF PASS with 29 checks | SIGNOFF PASS with 30 checks, `signoff run signoff/lohr_ddp.toml --release` on run 023's build |

Each release run includes every ECO round of its flow (two in 1.0, three in
1.1), and its details are under Release 1.1 and Release 1.0 below.

## Targets and results

Figures are from run 029, the release run of release 1.1 (`make signoff` in
a fresh clone of `6c5b8f7` with an empty `build/`,
`runs/029_release_run.rst`), unless the last column names another run.

| target | requirement | result | from |
| --- | --- | --- | --- |
| window time | at most 9,000 cycles | 8,339 cycles | signoff bench `test=workload`, run 029 |
| dropped echoes at 9 kHz | 0 | 0 | same run |
| logic cells (one lane) | planned 31,000, limit 93,000 (1.5 x 62,000) | 61,561 | signoff size, run 029 |
| starting utilization | 46% | 46.2% at floorplan | `scripts/check_floorplan.py`, run 029 |
| die area (frozen outline) | 5,793,700 to 5,799,600 um2 | 5,796,645 um2 (2,738.40 x 2,116.80 um, core 2,702.88 x 2,079.00 um) | signoff goals, run 029 |
| setup, func and shift, every corner | no negative slack; aim +0.10 ns | met, +0.009 ns at slow (aim missed) | signoff slack, run 029 |
| hold, func and shift, every corner | no negative slack; aim +0.05 ns | met, +0.060 ns at fast and +0.123 ns at slow | signoff slack, run 029 |
| clock-pin slew at typical | at most 150 ps | 96 ps | signoff clocks, run 029 |
| slew, capacitance and fanout | Liberty limits | met | signoff electrical, run 029 |
| port registers near the mean clock arrival | within 500 ps | met (0.270 ns) | signoff clocks, run 029 |
| detailed routing, antennas | no violation | none | signoff routing and antenna, run 029 |
| static IR drop | at most 1% per rail, the block's share of 3% (the chip keeps 2%) | 0.216% (2.589 mV) | signoff ir, run 029 |
| LVS | no mismatch | pass (SRAMs as black boxes) | signoff lvs, run 029 |
| DRC | no marker | no marker in the front-end, back-end and well rule sets (SRAMs as black boxes; the kit's extra rules left out by the configuration for run time, density rules not asked for on a GDS without metal fill) | signoff drc, run 029 |
| router-region track use, Metal2 to Metal5 | at most 90% | 84.8% Metal2, 75.9% Metal3, 41.9% Metal4, 32.2% Metal5 | `flow/scripts/track_use.tcl`, run 029 |
| flow timing against sign-off | worst 200 endpoints within 20 ps | all 200 of each check and corner, largest difference 7 ps | `make correlation`, run 029 |
| line and branch coverage | 90% | 98.6% lines, 97.9% branches (main testbench alone) | signoff coverage, run 029 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; 27 of 30 and 18 of 20 by the main testbench alone | signoff mutants, run 029 |
| equivalence, gate-level bench | pass | pass (rtl rests 6 of 34,102 points on 20,000 random cycles) | signoff equiv, rtl, gatesim, run 029 |
| abstract | die size, pins, keep-out open | 6 of 6 | `make check-lef`, run 029 |
| timing models | every port within 25 ps of flat timing | 22 ps, late and early models at slow, typical and fast | `make check-liberty` in run 029 |
| power at the workload's activity | reported | 61.48 mW at typical | signoff power, run 029 |
| ring protocol models | no error, under 5 minutes | both pass (164 s, 174 s) | `make model`, commit `cacd36e` |

## Hand-off

`make signoff` builds every view below, runs the checks named and ends with
the sign-off command. Paths are under `build/`.

| view | file | make target | check |
| --- | --- | --- | --- |
| layout | `flow/6_final.gds` | `gds` | sign-off drc, lvs, antenna |
| abstract | `views/lohr_ddp.lef` | `views` | `make check-lef`: size equals the die, every pin on its side and layer, supplies on TopMetal1, nothing on TopMetal2, keep-out open on every layer |
| netlist | `views/lohr_ddp.v` | `views` | sign-off equiv and gate-level bench on the final netlist |
| parasitics | `views/lohr_ddp.spef` (typical), `lohr_ddp_slow.spef`, `lohr_ddp_fast.spef` | `views` | extracted as sign-off does, capacitance scaled 1.12 and 0.88 |
| constraints | `views/lohr_ddp.func.sdc`, `lohr_ddp.shift.sdc` | `views` | sign-off sdc, constrained and exceptions on the committed SDC |
| timing models | `views/lohr_ddp_slow.lib`, `_typ.lib`, `_fast.lib` (late) and `_slow_early.lib`, `_typ_early.lib`, `_fast_early.lib` (early) | `views` | `make check-liberty`: every port against flat timing of the final database at its corner, within 25 ps |
| pin table | `doc/integration_pins.inc` | `pin-table` | generated from the built LEF |
| sustained workload | `doc/workload.rst` | `workload` | the main testbench's `workload` run, on the RTL or a netlist |

The chip's integration rules (clocks and their phase window, reset widths,
power feed points, the keep-out and TopMetal2) are in `doc/integration.rst`.

## Release 1.1

| item | value |
| --- | --- |
| release run | run 029, `make signoff` from a fresh clone of `6c5b8f7` in an empty `build/`, exit status 0, 2 h 0 min |
| sign-off | SIGNOFF PASS, 29 checks, `signoff/pending` empty (`runs/signoff.csv`) |
| own checks | all passed in the same command: abstract (6 of 6), timing models (22 ps), four-state, cross-domain clears, scan shift, floorplan, track use, IR feed points, clock report, hold report, correlation (7 ps) |
| release bars | SIGNOFF PASS, 30 checks, on the same build at `6c5b8f7` (16 min 39 s): main testbench alone 98.6% lines, 97.9% branches, 27 of 30 mutants, 18 of 20 in control logic |
| carries | the reset repairs (DR-19 to DR-21, DR-28), scan chains ordered along the clock branches and ending on ungated flops, the tree legalized before the SRAM taps are chosen, and a third ECO round for a result that still misses |
| record | `runs/029_release_run.rst` |

## Release 1.0

| item | value |
| --- | --- |
| release run | run 023, `make signoff` from a fresh clone of `4fb1dba` in an empty `build/`, exit status 0 |
| sign-off | SIGNOFF PASS, 29 checks, `signoff/pending` empty (`runs/signoff.csv`) |
| own checks | all passed in the same command: abstract, timing models (18 ps), four-state, scan shift, floorplan, track use, IR feed points, clock report, hold report, correlation |
| release bars | SIGNOFF PASS, 30 checks, on the same build at `4fb1dba`: main testbench alone 98.9% lines, 98.2% branches, 28 of 30 mutants, 17 of 20 in control logic |
| record | `runs/023_release_run.rst` |
| known in it | the reset defects DR-19 to DR-21, fixed in 1.1; 3,138 hold buffers, 1,603 of them on scan data, and banks 3 and 4 with 0.46 to 0.48 ns of the 0.85 ns SRAM lead at slow (hold met) |

Not signed off with either release: the SRAMs' insides (black boxes in DRC and
LVS), the kit's extra DRC rule sets, which the project's sign-off
configuration leaves out for run time as the command allows above 10,000
cells, the density rules, which the configuration does not ask for on a GDS
without metal fill, and `LANES = 2`, which is not built. The specification
lists these and the other known limitations.

## Status

Closed: release 1.1 (run 029), the specification and interface documents,
the bit-exact model and its cases, the Murphi models of the ring protocol, the
RTL with one lane and its reset repairs, the testbench with the header-gap,
csr_core and ring access benches, the constraints for func and shift, the
flow from ORFS synthesis through the project's own stages to GDS with timing
that matches sign-off's, the hand-off views and their checks, the
sustained-workload report (`doc/workload.rst`), and `make signoff` from a
clean checkout to SIGNOFF PASS with every own check passed (run 029). Run
records are in `runs/`.

Open:

- setup slack at slow is +0.009 ns, which meets the requirement and misses
  the +0.10 ns aim. Global route reads -1.010 ns on FFT stage 1's delay line
  behind its adder, and detailed routing is allowed from -1.1 ns; the third
  ECO round buffers the two endpoints that the first two leave short;
- no sign-off bench cuts an AXI4-Lite access with `cfg_rst_n` (the two
  directed cases of `make directed` do), so a mutant that drops csr's
  handshake flag would survive the mutant check if drawn; the cut cases try
  one phase, 10.5 ns after the edge; every bench but the second pass of the
  ring access bench shows csr the core's values from after a shared edge;
  `make cross-reset` checks one register deep; and a `cfg_rst_n` fall inside
  the setup window of the handshake flag leaves undefined whether that
  access takes effect (`doc/interface.rst`);
- DRC ran without the kit's extra rule sets, which the project's
  configuration leaves out for run time (the command allows it above 10,000
  cells), and without the density rules, which the configuration does not ask
  for on a GDS without metal fill, and the SRAMs are black boxes;
- `LANES = 2` is not implemented and stops elaboration (one lane was chosen at
  the first synthesis);
- mutant survivors 13, 94 and 96 of the current draw (run 029), with reasons in
  `doc/verification.rst`;
- the detailed router misreads the stored wires of nets to SRAM pins and
  ports once a routed database is read again (DRT-1010), so the ECO stage
  routes those nets again as well.

## Using it

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME=/opt/orfs/flow`), Yosys with read_slang,
Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with
pytest, and rumur for `make model` (`apt-get install rumur`). The IHP SG13G2
PDK is read from `$PDK_ROOT`.

The test command, which CI runs through `.ci/run` as `make -j 6
--output-sync=target ci SIGNOFF_JOBS=10`, so that its steps run side by
side:

    make ci

It runs the model's tests, the four-state check after reset, the check of
the clears that feed registers read across the clock domains on the
synthesized netlist (`make cross-reset`), the eleven directed cases of the
second review and the reset repairs (`make directed`), `signoff run
signoff/lohr_ddp.toml --only lock,design,bench,mutants,coverage` (the header
gap, csr_core and ring access benches included), the flow through placement, the placed floorplan check
(`scripts/check_floorplan.py`), the scan shift and `signoff run --early` on
the placed database.

Other targets: `make bench` (lock, design and the twelve bench runs),
`make cases` (regenerates `tests/cases/` from the model), `make model` (the
Murphi models, outside CI), the flow stages `make synth floorplan pdn place
picture cts groute route eco final gds final-picture`, `make views` (the
hand-off set, `doc/integration.rst`), `make check-lef` (the abstract against
the die, the port table and the keep-out), `make pin-table` (the pin tables
of `doc/integration.rst` from the abstract), `make xcheck` and `make scan-shift`.

`make signoff` rebuilds everything from a clean checkout to GDS (the flow runs
on 12 threads, `LOHR_THREADS`), writes the views, runs the project's own
checks (the abstract and the timing models, the four-state check after
reset, the clears of the cross-domain registers' inputs, scan shift through the four chains,
utilization, keep-out and layer checks, track use, the IR feed points against
`signoff/lohr_ddp.power.toml`, the clock report and the hold buffers by group)
and then `signoff run signoff/lohr_ddp.toml --record`, which writes
`runs/signoff.csv`, and `make correlation`. It runs every step when one fails
and names the failed ones at the end. At 12 threads and 12 sign-off jobs it
took 2 h 0 min (run 029) to 3 h 27 min (run 021) on machines of the same
kind. Runs 021 and 023 gave the same figures and the same picture, and run
029 wrote the same databases as run 028 from the grid to the final one, so
the figures repeat at 12 threads on those machines; on a third machine of the
same kind a fresh clone of `4fb1dba` gave the same verdict and the same
figures up to placement, and different ones from the clock-tree stage on
(2,071 tree-stage hold buffers against 2,230, setup +0.452 against +0.471 ns
at slow). `make hold-report`, `make correlation` and
`make workload` can be run alone.

`build/` holds every result and is not committed; every stage reruns when the
content of its inputs changes.

## CI time

CI passed in 473 s on CI's machine at `941386a`, against an aim of 20
minutes, and `.ci/run` in a fresh clone of `b7fbdee` with an empty `build/`
and an empty `HOME` passed on the developers' machine in 451 s. `.ci/run` starts the steps side by side (`make -j 6 ci`); synthesis
and placement are the longest chain, and the function checks run beside
synthesis, which uses one core (Yosys spends most of it in ABC).

Each step below was timed alone on the developers' machine, with at most 4
threads or jobs, while other layout runs at 12 threads shared it. CI's
machine has the same 15 cores and runs nothing else.

| step | threads or jobs here | in CI | time here (s) |
| --- | --- | --- | --- |
| test-model | 1 | 1 | 3 |
| xcheck | 1 | 1 | 1 |
| directed, build | 2 | 2 | 42 |
| directed, seven cases | 1 each | 4 side by side | 71 in series, 48 to 58 side by side |
| function | 4 | 10 | 890 |
| synth | 1 | 1 | 395 |
| floorplan and pdn | 4 | 12 | 12 |
| place | 4 | 12 | 289 |
| check-floorplan | 2 | 2 | 5 |
| scan-shift | 4 | 4 | 79 |
| early | 4 | 10 | 87 |

In series the steps add up to 1,875 s here. Side by side, the longest chain
is synthesis, floorplan, grid, placement and early, 783 s at these counts.
With 2 jobs or threads for every step (`SIGNOFF_JOBS`, `LOHR_THREADS`,
`SCAN_THREADS`, `DIRECTED_JOBS`), `make -j 2 --output-sync=target ci` passed
every step in 1,639 s, set by the function checks (1,579 s).

## Documents

- `doc/specification.rst`: the design, its arithmetic, ring rules, budgets and floorplan
- `doc/interface.rst`: ports, registers, resets and outcomes where requests meet
- `doc/integration.rst`: clocks, resets, power and pins as the chip must provide them
- `doc/verification.rst`: the model's case files and the testbench runs
- `doc/ring_protocol.rst`: the Murphi models and their findings
- `doc/design_review.rst`: the review findings and what covers each
