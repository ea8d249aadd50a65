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

The picture is the final database of run 014, after the ECO stage
(`make final-picture`, drawn by `flow/scripts/final_picture.py`).

The block is **not signed off**. The RTL was frozen at commit `7858d96`
with the outline below. Run 014 rebuilt it from a clean checkout of
`b7e974e` to GDS, through the ECO stage with its raised margins, and the
whole `signoff` run on that GDS (run 015, recorded in `runs/signoff.csv`)
ended with SIGNOFF FAIL. Its one real miss is the antenna check, with three
port nets over the ratio. Slack, clocks and electrical failed only because
their rows from run 013 were still in `signoff/pending` with nothing left
under them (setup +0.166 ns and hold +0.009 ns at the worst corners). With
those rows removed, the three pass on the same database and antenna stands
open. DRC and LVS passed. `signoff/pending` lists each miss with its figure.

After that run, three cases of the second review changed the RTL, each for
a failing directed test (DR-12 to DR-14 in `doc/design_review.rst`): the
header table accepts an echo nine ahead, a header gap of 2,844,416 cycles
resynchronizes the ring, and the registers that one clock domain reads from
the other clear on their own clock edge. These pass the bench, coverage,
mutants, the four-state check and every directed case, and a trial
placement of the new netlist passes the floorplan check and the scan shift
with setup at -0.10 ns. They have not yet been through the routed flow, so
the figures below from runs 014 and 015 are of the RTL of `7858d96`.

## Targets and results

| target | requirement | result | from |
| --- | --- | --- | --- |
| window time | at most 9,000 cycles | 8,339 cycles | signoff bench `test=workload`, run 015 |
| dropped echoes at 9 kHz | 0 | 0 | same run |
| logic cells (one lane) | planned 31,000, limit 93,000 (1.5 x 62,000) | 61,159 | signoff size, run 015 (synthesis of run 014) |
| starting utilization | 46% | 46.0% at floorplan | `scripts/check_floorplan.py`, run 014 |
| core outline (frozen) | W = 1.3 H | 2,702.88 x 2,079.00 um (1.3001), die 2,738.40 x 2,116.80 um | floorplan of run 014, goals in `signoff/lohr_ddp.toml` met in run 015 |
| setup and hold, func and shift, every corner | no negative slack | met at every corner, setup +0.166 ns and hold +0.009 ns at worst (before the second ECO hold was -0.012 ns at fast, run 013) | signoff slack, run 015 |
| clock-pin slew at typical | at most 150 ps | met (160 ps on one pin in run 013) | signoff clocks, run 015 |
| slew and capacitance | Liberty limits | met (2 pins 2% over in run 013) | signoff electrical, run 015 |
| port registers near the mean clock arrival | within 500 ps | met | signoff clocks, run 015 |
| detailed routing | no violation | none | signoff routing, run 015 |
| antennas | no violation | 3 port nets over the ratio of 200 (567 to 719) | signoff antenna, run 015 |
| static IR drop | at most 3% per rail | 0.19% on VDD, 0.18% on VSS | signoff ir, run 015 |
| LVS | no mismatch | pass (SRAMs as black boxes) | signoff lvs, run 015 |
| DRC | no marker | no marker in the front-end, back-end and well rule sets (SRAMs as black boxes; the kit's extra rules and density not run) | signoff drc, run 015 |
| router-region track use, Metal2 to Metal5 | at most 90% | 85.0% Metal2, 76.4% Metal3, 42.8% Metal4, 32.4% Metal5 | run 014 (`flow/scripts/track_use.tcl`) |
| line and branch coverage | 90% | 98.8% lines, 96.6% branches (frozen RTL); 98.9% and 96.4% with the DR-12 to DR-14 changes | signoff coverage, run 015; `make function` at the merge of those changes |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 (both RTLs); 29 of 30, 18 of 20 once the gap bench's `long_gap` spans core cycle 2^22 | signoff mutants, run 015 and the same `make function`; `make function` with that run |
| equivalence, gate-level bench | pass | pass (rtl rests 6 of 33,847 points on 20,000 random cycles) | signoff equiv, rtl, gatesim, run 015 |
| ring protocol models | no error, under 5 minutes | both pass (164 s, 174 s) after they were cut down for the new header rules | `make model`, commit `cacd36e` |

## Status

Closed: the specification and interface documents, the bit-exact model and
its cases, the Murphi models of the ring protocol, the full RTL with one lane,
the twelve-run testbench with the header-gap bench, the constraints for func
and shift, and the flow from ORFS synthesis through the project's own
floorplan, grid, scan, placement, clock tree, global route, detailed route,
ECO and finish stages to GDS. Run records are in `runs/`.

Open:

- three port nets of run 015 over the antenna ratio (567 to 719 against
  200), each into a hold delay cell from the ECO. The ECO stage now allows
  four antenna rounds instead of two;
- DRC ran without the kit's extra rule sets and without the density check,
  which the command leaves out at this size, and hold is met by only 9 ps
  at the worst corner;
- the RTL changes of DR-12 to DR-14 have not been through the routed flow.
  The floorplan now keeps the frozen outline, which the new netlist
  (1,001,620 um2 of cells, 0.1% more) would otherwise have moved;
- `make signoff` ran from a clean checkout through GDS (run 014), and its
  remaining steps were then run by hand side by side with the same commands,
  so it has not yet run to its end in one command;
- `LANES = 2` is not implemented and stops elaboration (one lane was chosen at
  the first synthesis);
- three mutant survivors, with reasons in `doc/verification.rst`. The
  counter index compare in `csr_core` is redundant at the ports, and the
  unit testbench `csr_core_tb` that reaches it runs no mutant in the
  sign-off check;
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
