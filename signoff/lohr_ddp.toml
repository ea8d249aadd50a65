include = ["signoff/lohr_ddp.limits.toml", "signoff/lohr_ddp.power.toml"]
design = "design.json"
# equivalence, gate simulation and the decks run long at 61,000 cells
patience = 3
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the scan ports have no budget in the locked limits, and while shifting
# every port keeps at least the echo interface's
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own reset_sync, whose second chain of two plain flops samples the port for the synchronous clear of the registers that the other clock domain reads"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode makes each port drive its reset and its synchronous clear directly, so that the tester controls them during scan"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the four chains after floorplanning"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches where a scan chain passes between core_clk and cfg_clk"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0"

# The kit's extra rules, which a release leaves out above 10,000 cells, ran
# for over two hours on this die in run 011 without ending.
[decks]
extra_rules = false

[power]
workload = "test=workload"

# each run idles through one header gap of 2,844,416 cycles, and long_gap goes
# on past core cycle 2^22 (4.2 million cycles), so the runs take 20 to 28 s
# alone and up to 48 s in the mutant build, more than the main bench's budget
# can hold
[[extra_bench]]
top = "gap_tb"
files = ["tb/axil_master.sv", "tests/extra/gap_tb.sv"]
plusargs = ["+test=short_gap", "+test=long_gap"]

# csr_core alone at its request port, for the indices above 0x29 that csr
# never sends. The mutant check plants its mutants in the flattened top only,
# so this bench runs an unmutated csr_core there and cannot catch one.
[[extra_bench]]
top = "csr_core_tb"
files = ["tests/extra/csr_core_tb.sv"]
plusargs = ["+test=requests"]

# ring writes and read-backs of the top through the register port, which the
# mutant check runs and a release does not count
[[extra_bench]]
top = "ring_access_tb"
files = ["tb/axil_master.sv", "tests/extra/ring_access_tb.sv"]
plusargs = ["+test=ring_access"]

# frozen outline, from the synthesis of the frozen RTL at 46% utilization
[[goal]]
figure = "core_width_um"
min = 2702.87
max = 2702.89

[[goal]]
figure = "core_height_um"
min = 2078.99
max = 2079.01

[[goal]]
figure = "die_width_um"
min = 2738.39
max = 2738.41

[[goal]]
figure = "die_height_um"
min = 2116.79
max = 2116.81
