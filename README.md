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

The picture is the final database of run 020 (`make final-picture`, drawn
by `flow/scripts/final_picture.py`).

The block is **not signed off**. Run 020 is `make signoff` from a fresh clone
of commit `31d26b3` in an empty `build/`, both ECO rounds included, and its
sign-off ended in SIGNOFF FAIL on one check: hold at one SRAM data input
(bank 1, `A_DIN[61]`) misses by 7 ps at slow and 1 ps at fast, in both modes.
Every other check of the command passed, and so did the project's own checks
apart from the timing-model check (see Status). The cause is in the ECO stage,
which buffered that SRAM's clock pin after its hold repair; the fix is commit
`458a3d0` and has not yet been rebuilt. Both misses stand in
`signoff/pending`. Run 017 (commit `ed10c6f`) ended in SIGNOFF PASS on a
database that was not built in one command, with 31 ps of setup margin.

## Targets and results

Figures are from run 020 (`make signoff` at commit `31d26b3`, from an empty
`build/`) unless the last column names another run.

| target | requirement | result | from |
| --- | --- | --- | --- |
| window time | at most 9,000 cycles | 8,339 cycles | signoff bench `test=workload`, run 020 |
| dropped echoes at 9 kHz | 0 | 0 | same run |
| logic cells (one lane) | planned 31,000, limit 93,000 (1.5 x 62,000) | 61,098 | signoff size, run 020 |
| starting utilization | 46% | 46.0% at floorplan | `scripts/check_floorplan.py`, run 020 |
| die area (frozen outline) | 5,793,700 to 5,799,600 um2 | 5,796,645 um2 (2,738.40 x 2,116.80 um, core 2,702.88 x 2,079.00 um) | signoff goals, run 020 |
| setup, func and shift, every corner | no negative slack; aim +0.10 ns | met, +0.471 ns at slow | signoff slack, run 020 |
| hold, func and shift, every corner | no negative slack; aim +0.05 ns | **missed** at one SRAM data input, -0.007 ns at slow and -0.001 ns at fast | signoff slack, run 020 |
| clock-pin slew at typical | at most 150 ps | 93 ps | signoff clocks, run 020 |
| slew and capacitance | Liberty limits | met | signoff electrical, run 020 |
| port registers near the mean clock arrival | within 500 ps | met (0.261 ns) | signoff clocks, run 020 |
| detailed routing, antennas | no violation | none | signoff routing and antenna, run 020 |
| static IR drop | at most 3% per rail | 0.20% (2.35 mV) | signoff ir, run 020 |
| LVS | no mismatch | pass (SRAMs as black boxes) | signoff lvs, run 020 |
| DRC | no marker | no marker in the front-end, back-end and well rule sets (SRAMs as black boxes; the kit's extra rules and density not run) | signoff drc, run 020 |
| router-region track use, Metal2 to Metal5 | at most 90% | 85.3% Metal2, 76.3% Metal3, 42.4% Metal4, 32.1% Metal5 | `flow/scripts/track_use.tcl`, run 020 |
| flow timing against sign-off | worst 200 endpoints within 20 ps | 199 of 200 setup endpoints and all hold endpoints at slow, largest difference 51 ps | `make correlation`, run 020 |
| line and branch coverage | 90% | 98.9% lines, 98.2% branches (main testbench alone) | signoff coverage, run 020 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; 28 of 30 and 17 of 20 without the extra benches | signoff mutants, run 020; release bars on the function checks |
| equivalence, gate-level bench | pass | pass (rtl rests 6 of 33,931 points on 20,000 random cycles) | signoff equiv, rtl, gatesim, run 020 |
| abstract | die size, pins, keep-out open | 6 of 6 | `make check-lef`, run 020 |
| timing models | every port within 25 ps of flat timing | 18 ps with the early models written from run 020's database; the late models alone missed output hold by 73 to 109 ps | `make check-liberty`, run 020 |
| power at the workload's activity | reported | 61.82 mW at typical | signoff power, run 020 |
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

## Status

Closed: the specification and interface documents, the bit-exact model and
its cases, the Murphi models of the ring protocol, the RTL with one lane, the
testbench with the header-gap and csr_core benches, the constraints for func
and shift, the flow from ORFS synthesis through the project's own stages to
GDS with timing that matches sign-off's (run 018), the hand-off views and
their checks, the sustained-workload report (`doc/workload.rst`), and
`make signoff` from a clean checkout to the sign-off verdict (run 020). Run
records are in `runs/`.

Open:

- hold at bank 1's SRAM `A_DIN[61]`, -7 ps at slow (run 020). The ECO
  stage buffered that SRAM's clock pin after its hold repair and at the
  SRAM's origin; commit `458a3d0` buffers it first and at the pin, and the
  flow has not been rebuilt with it. Release 1.0 waits for that rebuild, so
  no `v1.0` tag exists yet and the release bars have not been run on a
  signed-off build;
- 3,176 hold buffers in run 020, 1,601 of them on scan data. The chains are
  stitched by location, so 55% of consecutive scan flops hang on different
  clock branches, and an estimate finds 751 of those buffers needed once
  routed (`runs/022_scan_hold_and_bank_lead.rst`). A clock-aware stitch is
  modelled, not built;
- banks 3 and 4 keep 0.46 to 0.48 ns of the 0.85 ns SRAM lead at slow,
  because the tree stage times its taps before the clock buffers left above
  those SRAMs are legalized. Legalizing first gave 0.95 and 1.08 ns in a
  replay of the tree stage, with setup 34 ps short there, and has not been
  built (run 022);
- DRC ran without the kit's extra rule sets and without the density check,
  which the command leaves out at this size, and the SRAMs are black boxes;
- `LANES = 2` is not implemented and stops elaboration (one lane was chosen at
  the first synthesis);
- three mutant survivors, with reasons in `doc/verification.rst`;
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

It runs the model's tests, the four-state check after reset, the directed
cases of the second review (`make directed`), `signoff run
signoff/lohr_ddp.toml --only lock,design,bench,mutants,coverage` (the header
gap bench included), the flow through placement, the placed floorplan check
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
on 12 threads, `LOHR_THREADS`; results repeat at a fixed count), writes the
views, runs the project's own checks (the abstract and the timing models, the
four-state check after reset, scan shift through the four chains,
utilization, keep-out and layer checks, track use, the IR feed points against
`signoff/lohr_ddp.power.toml`, the clock report and the hold buffers by group)
and then `signoff run signoff/lohr_ddp.toml --record`, which writes
`runs/signoff.csv`, and `make correlation`. It runs every step when one fails
and names the failed ones at the end. Run 020 took 3 h 48 min at 12 threads
and 12 sign-off jobs. `make hold-report`, `make correlation` and
`make workload` can be run alone.

`build/` holds every result and is not committed; every stage reruns when the
content of its inputs changes.

## CI time

CI passed in 887 s (14.8 minutes) at commit `2edfa4f`, with
`.ci/run` starting the steps side by side (`make -j 6 ci`), against an aim of
20 minutes. The serial `make ci` before it took 1,336 s. Synthesis and
placement are the longest chain, and the function checks run beside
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
| synth | 1 | 1 | 395 (517 in run 016) |
| floorplan and pdn | 4 | 12 | 12 |
| place | 4 | 12 | 289 (333 at 12 threads in run 016) |
| check-floorplan | 2 | 2 | 5 |
| scan-shift | 4 | 4 | 79 |
| early | 4 | 10 | 87 |

In series the steps add up to 1,875 s here. Side by side, the longest chain
is synthesis, floorplan, grid, placement and early, 783 s at these counts,
so CI was expected to end in about 13 to 14 minutes if the function checks,
at 10 jobs, finished within it; CI's machine took 14.8.

The one end-to-end run here, `make -j 2 --output-sync=target ci` with 2 jobs
or threads for every step (`SIGNOFF_JOBS`, `LOHR_THREADS`, `SCAN_THREADS`,
`DIRECTED_JOBS`), passed every step in 1,639 s. The function checks at 2
jobs (1,579 s) set its length. Synthesis ran twice in it (816 s), before
ORFS was made to run serially, and `make -j 6 synth` then took 431 s.

## Documents

- `doc/specification.rst`: the design, its arithmetic, ring rules, budgets and floorplan
- `doc/interface.rst`: ports, registers, resets and outcomes where requests meet
- `doc/integration.rst`: clocks, resets, power and pins as the chip must provide them
- `doc/verification.rst`: the model's case files and the testbench runs
- `doc/ring_protocol.rst`: the Murphi models and their findings
- `doc/design_review.rst`: the review findings and what covers each
