run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,logic_cells,note
001_synthesis_memory_bound,abdba1a,synth,,,,,,,,stopped at SYNTH_MEMORY_MAX_BITS 4096 by the 7680-bit sine table and the bound was raised to 8192
002_first_synthesis,abdba1a,synth,,,,,,994358,60454,one lane with ABC_AREA 1 and the area without the 8206 ABC buffers
003_first_placement,abdba1a,place,-6.68,-4421.75,,7.15,,1289335,60454,4975 violating endpoints with u_ring_ctrl from s_axis_echo_tdata at -6.68 and the SCE pins from scan_en at -2.04
004_registered_header,2f3d22c,place,-3.18,-4752.49,,,,,60951,header tag registered; the cfg_clk RING_TEST register now starts the worst path
005_placed_timing,75e7e19,place,-0.15,-5.34,,7.20,,1296821,61159,RING_TEST registered in the core domain and repair_timing -setup in the place stage; 79 ring_ctrl endpoints remain
006_signal_layers,e1b576e,place,-0.08,-0.92,,151.93,,1296389,61159,floorplan records Metal2 to Metal5 and no TopMetal2 obstruction; all seven floorplan checks pass; the placer now sees only Metal2 to Metal5 and its routing overflow estimate rose to 18.98% of tiles
007_clock_tree,e1b576e,cts,-0.005,-0.01,0.030,,,1499744,61159,stock tree with SRAMs moved up their own delay chains and four delay cells on cfg_clk; core_clk spread 1.28 ns at slow and banks 3 and 5 clock after a slice register; 2126 hold buffers in two rounds
008_global_route,e1b576e,groute,-0.081,-1.59,0.007,0,,1503073,61159,no overflow; router-region use 84.9% on Metal2 counting the 65% held back by the adjustment; 128 jumpers and 122 antenna diodes and no antenna violation
009_detailed_route,e1b576e,route,,,,0,0,,61159,first pass clean after five iterations in 43 min; 47 antenna diodes then started a second pass that was ended in pin access, so no routed database was written
010_full_pass,7858d96,final,0.558,0,-0.336,0,0,,61159,synthesis to GDS on the RTL with the tuser reset; core_clk spread 1.06 ns after the tree; global route -0.101 ns and no overflow; detailed route clean after four passes (37 and 2 antenna diodes); flow extraction shows 148 hold misses
011_first_signoff,a3b4e7c,signoff,,,-0.283,,,,61159,first whole sign-off run on run 010's GDS; fails slack (hold and output hold), clocks (two clock pins at 222 and 160 ps), electrical (bank 0 read data) and structure (two constant response bits)
012_eco,cfc977d,eco,0.347,0,0.017,0,0,,61159,first ECO on run 010's routed database (hold margin 0.05 ns; 67 + 391 buffers; 1 clock pin; 3289 nets routed again; two antenna rounds); flow extraction
013_eco_signoff,cfc977d,signoff,,,-0.012,,,,61159,signoff timing layout and structure on run 012; hold -0.012 ns at fast on 3 endpoints; one clock pin at 160 ps; 2 pins 2% over the slew limit
014_clean_rebuild,b7e974e,final,0.309,0,0.029,0,0,,61159,make signoff from an empty build at 12 threads through GDS; every stage up to the ECO equal to runs 010 and 012; ECO with raised margins (152 + 1138 buffers and 2 clock pins); 3 port nets over the antenna ratio
015_signoff,b7e974e,signoff,0.166,,0.009,,0,1531980,61159,whole sign-off run on run 014's GDS; fails antenna (3 port nets) and the stale pending rows of slack clocks and electrical; DRC and LVS pass
016_review_fixes,51e8f03,final,0.203,0,0.070,0,0,,61098,make signoff from an empty build with the DR-12 to DR-14 RTL; tree stage removes 33 rebuffer cells in strings (-0.303 to +0.009); ECO 141 + 915 buffers and 1 clock pin; no antenna miss
016_review_fixes,51e8f03,signoff,0.029,,0.044,,0,1528790,61098,signoff run at the end of the same make signoff; fails electrical on one 800 um net at 2.703 ns against 2.507 (slow); DRC LVS antenna pass
017_second_eco_round,ed10c6f,signoff,0.031,,0.049,,0,1529400,61098,second ECO round on run 016's first (28 + 25 buffers; 2484 nets routed again); GDS streamed again after the grouped finish target; make signoff ends SIGNOFF PASS with 29 checks
018_timing_correlation,c2d6042,final,0.031,,0.048,,,,,run 017's final database timed with the sign-off parasitics (kit cut resistance and corner capacitance scaling): the worst 200 endpoints agree with sign-off within 36 ps against 561 ps before; hold buffers by group
019_tree_stage,31d26b3,groute,-0.290,-1.963,-0.012,0,,,,tree stage on the sign-off parasitics with clocks propagated before the first estimate and the SRAM lead at 0.85 ns; SRAM input hold buffers 448 to 241 at the tree stage
020_clean_rebuild,31d26b3,final,0.421,0,-0.007,0,0,,61098,make signoff from an empty build in a fresh clone with both ECO rounds; flow extraction equals sign-off on the worst 200 endpoints within 51 ps
020_clean_rebuild,31d26b3,signoff,0.471,,-0.007,,0,1530056,61098,SIGNOFF FAIL on slack only: hold -7 ps at bank 1 SRAM A_DIN[61] after the ECO buffered that SRAM's clock pin after its hold repair; 28 checks pass
022_scan_hold_and_bank_lead,31d26b3,cts,-0.034,,0.030,,,,,replay of run 020's tree stage with detailed_placement before the first estimate: banks 3 and 4 lead 0.481/0.469 to 0.946/1.075 ns and 279 fewer hold buffers; scan chains stitched by location put 55% of pairs across clock branches
021_release_rebuild,778c46d,final,0.069,0,0.055,0,0,,61098,make signoff from an empty build in a fresh clone with both ECO rounds; flow setup WNS on the scan_en paths that sign-off holds constant; flow hold equals sign-off on the worst 200 endpoints
021_release_rebuild,778c46d,signoff,0.471,,0.054,,0,1529390,61098,SIGNOFF PASS with 29 checks; make signoff failed only check-liberty for want of the models (views rule fixed in 6824781, where make views check-liberty on the same build passed at 18 ps)
021_release_rebuild,6824781,release,0.471,,0.054,,0,1529390,61098,signoff run --release on run 021's build: SIGNOFF PASS with 30 checks; main testbench alone 98.9% lines 98.2% branches 28 of 30 and 17 of 20 mutants
023_release_run,4fb1dba,final,0.069,0,0.055,0,0,,61098,make signoff from an empty build in a fresh clone of the release commit; every flow figure as run 021
023_release_run,4fb1dba,signoff,0.471,,0.054,,0,1529389,61098,make signoff exit 0: SIGNOFF PASS with 29 checks and every own check passed (timing models 18 ps); fast setup residual on output ports traced to the SDC helper's reference pin over two corners
023_release_run,4fb1dba,release,0.471,,0.054,,0,1529389,61098,signoff run --release on run 023's build: SIGNOFF PASS with 30 checks; main testbench alone 98.9% lines 98.2% branches 28 of 30 and 17 of 20 mutants
024_clock_aware_scan_and_tree_legalization,72466f7,groute,-0.540,-4.400,0.021,0,,,61098,stopped by the -0.5 ns route limit on an FFT stage 1 path; limit set to -0.7 ns in a871fdf from run 023's global-route to routed bias
024_clock_aware_scan_and_tree_legalization,a871fdf,signoff,0.459,,0.060,,0,1510328,61098,SIGNOFF FAIL on one item: port skew 0.688 ns on scan_out[1] whose chain tail is in bank 4's slice; 28 checks pass; hold buffers 3138 to 1862 (scan data 1603 to 527, SRAM inputs 337 to 86); banks 3 and 4 lead 0.952/0.937 ns
025_scan_tail_rebuild,7c6e678,signoff,0.343,,0.057,,0,1510430,61098,make signoff from an empty build exit 0: SIGNOFF PASS with 29 checks and every own check passed; port skew 0.254 ns; hold buffers 1879 (scan data 496 SRAM inputs 116); setup correlation at slow 174 ps at worst (187 of 200 within 20 ps)
026_reset_repair,f1575c8,groute,-0.597,,,,,,,make signoff from an empty build stopped at the incremental global route after repair with GRT-0116; 910e45c routes every net again after such a failure
026_reset_repair,910e45c,signoff,0.323,,0.047,0,0,1516831,61407,same build continued from global route: SIGNOFF FAIL on rtl (782 register next states unmatched by name) and electrical (fanout 16 at a port0_clk tree buffer); every own check passed; hold buffers 1958
027_cut_access,8f262b9,signoff,-0.125,-0.125,0.056,0,0,1528982,61484,SIGNOFF FAIL on slack (-0.125 ns at slow after the second ECO round's hold buffers) and a stale electrical pending row (fanout met); rtl open as in run 026; every own check passed; IR 0.199%; hold buffers 2289
028_cut_access_signoff,9d560e2,signoff,0.009,0.000,0.060,0,0,1516857,61561,make signoff begun at 0b3d555 and continued at fe073e2 4d5a838 and 9d560e2 in one build: SIGNOFF PASS with 29 checks and every own check passed; groute -1.010 ns; third ECO round buffered 2 FFT stage 1 endpoints; hold buffers 1646; IR 0.216%
029_release_run,6c5b8f7,signoff,0.009,0.000,0.060,0,0,1516857,61561,release run of release 1.1: make signoff in a fresh clone with an empty build without a stop; SIGNOFF PASS with 29 checks and every own check passed; databases from the grid to 6_final.odb equal to run 028 by MD5; release bars SIGNOFF PASS with 30 checks
