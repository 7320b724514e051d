run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
top_place_1,37bde7b,top,place,103.1,0.0,-7.5,,,4419.3,25021,early partition views 69.12 x 178.2 um from the partition's placed database; pin plan written for that size (648 x 213 um); flow mode
top_cts_1,37bde7b,top,cts,-132.7,-423.7,10.0,,,4692.2,32110,taps drive partition pins and spine alike; partition insertion delay of 330 ps not balanced
top_cts_2,6a01213,top,cts,41.4,0.0,8.9,,,4854.1,32934,seven-stage delay chain between each tap and its spine stands for the partition insertion delay
top_route_1,6a01213,top,global route,,,,248 nets on 224 tracks,,,,committed pin plan: west pins up to 93 um beside partition 0 in a 3.3 um strip; stopped
top_route_2,6a01213,top,global route,,,,418 nets on 476 tracks,,,,west pins packed into the spine band; cells in the 6.6 um channels; stopped
top_final_1,4d99901,top,final,94.4,0.0,-5.5,0,0,4940.9,34448,rows only in the spine band; partition views of the partition flow; hold repair stopped at its 20% buffer cap
top_final_2,dd26274,top,final,125.8,0.0,8.3,0,0,5155.2,39633,hold buffer cap 60%; flat func slow +47.0 setup +15.3 hold; branch nets without trees (140 ps clock slew)
top_final_3,29aa0b2,top,final,74.9,0.0,8.7,0,0,5249.7,40835,branch nets get trees (register clock slew 36 ps at slow); flat: func slow +47.0/+17.9 fast +435.3/+5.6 shift slow +779.8/+17.9 fast +873.2/+5.6 (setup/hold ps)
top_final_4,ace9d9e,top,final,51.2,0.0,8.8,0,0,5108.7,39081,M7 straps at 5.44 um pitch; static drop of the top's own cells 1.10% VDD 1.11% VSS (fast corner; partition current not included); flat timing unchanged (worst paths inside the partitions)
top_final_5,915c1bc,top,final,92.4,0.0,4.4,0,0,4842.4,34904,chains take one clock gate's flops after another; hold buffers 11200 (from 17100); flat timing unchanged
part_synth_1,a98e340,part,synth,-65.1,-2020.6,,,,5814.0,24840,ideal clocks and fan-out wires; 6975 registers; SLVT 2.5%
part_layout_1,10f9d8b,part,place,66.7,0.0,-9.7,,,6496.9,26333,ideal clocks; utilization 55.7%; SLVT 4.0%
part_layout_1,10f9d8b,part,cts,43.9,0.0,10.0,,,6777.9,29462,2466 hold buffers (1949 on scan inputs); SLVT 3.6%
part_layout_1,10f9d8b,part,route,39.4,0.0,5.4,0,0,6828.1,30317,extracted; utilization 58.5%; SLVT 3.7%
part_layout_1,10f9d8b,part,signoff,45.4,0.0,3.0,,,,,electrical fails: scan_out[0 1 2 8] without a port buffer; clocks pass; skew 51.9 ps
part_layout_2,9f52395,part,place,62.9,0.0,-6.9,,,6513.1,26431,ideal clocks; utilization 55.8%; SLVT 2.9%
part_layout_2,9f52395,part,cts,41.8,0.0,10.0,,,6807.7,29738,macro clock buffers BUFx12 at the clock pins; SLVT 1.5%
part_layout_2,9f52395,part,global route,42.5,0.0,10.2,0,,6863.1,30664,tightest gcell 103% of capacity
part_layout_2,9f52395,part,route,46.9,0.0,4.2,0,0,6863.1,30664,extracted; utilization 58.8%; SLVT 1.5%
part_layout_2,9f52395,part,signoff,53.0,0.0,5.1,,,,,electrical fails: 6 hold cells over the 320 ps slew limit (worst 363 ps)
part_eco_1,55ad0c1,part,eco,47.0,0.0,10.7,,0,6903.0,31347,slew misses resized; 683 hold buffers (583 on scan inputs)
part_eco_1,55ad0c1,part,signoff,53.0,0.0,10.6,,,,,slack electrical clocks pass; skew 40.3 ps; port skew 6.4 ps; clock slew 24 ps
part_layout_3,6910178,part,place,65.5,0.0,-6.9,,,6510.2,26436,chains by clock gate; utilization 55.8%; SLVT 4.6%
part_layout_3,6910178,part,cts,54.2,0.0,10.1,,,6628.2,27071,407 hold buffers; SLVT 1.9%
part_layout_3,6910178,part,route,57.6,0.0,3.1,0,0,6674.7,27832,extracted; utilization 57.2%
part_layout_3,6910178,part,eco,57.6,0.0,11.3,,0,6683.7,27985,SLVT 1.9%
part_layout_3,6910178,part,signoff,63.0,0.0,11.2,,,,,slack electrical clocks pass; skew 40.3 ps; port skew 7.7 ps; clock slew 28 ps
top_final_6,0932a94,top,final,89.3,0.0,12.2,0,0,4876.1,35959,branch delay stages and hold margin 15 ps; repair after global routing; sign-off slack +92.9 setup +13.3 hold and electrical pass; clocks (port skew) passed on the layout before the last route change
top_final_7,9bcb2f8,top,cts,55.5,0.0,15.0,,,4356.4,26574,gated trees first then one tree per lane group through its gates; gates under the spine buffer; trees for skew alone; 3029 hold cells
top_final_7,9bcb2f8,top,route,89.0,0.0,8.4,0,0,4474.0,28621,hold repair only at ends under the margin; 933 hold cells
top_final_7,9bcb2f8,top,final,104.8,0.0,9.9,0,0,4474.0,28621,3962 hold cells (11307 before); flip-flop skew 29.9 ps slow 26.4 ps fast (93.5 and 62.5 before)
top_final_7,9bcb2f8,top,signoff,107.5,0.0,-0.3,,0,,,whole run: hold misses by 0.3 ps at FF on cr_data[171] and [184]; crossings unlisted; levels (partition run PARTIAL); IR 1.25% VDD 1.16% VSS without partition power
top_final_8,4c342b2,top,cts,55.5,0.0,15.0,,,4383.7,26895,layout pads the carrier-recovery inputs' hold against an edge 15 ps earlier
top_final_8,4c342b2,top,final,110.2,0.0,13.0,0,0,4482.8,28829,4220 hold cells; flip-flop skew 30.2 ps slow 28.3 ps fast; flat func slow +57.6/+27.6 fast +442.9/+11.3 (setup/hold ps)
top_final_8,4c342b2,top,signoff,110.8,0.0,3.7,,,,,"slack crossings clocks electrical pass (hold +14.0 func +3.7 shift at FF); IR 15.9% VDD 11.9% VSS with 64.9 mW a partition fails; every other check passes, levels included"
part_gating_1,781995c,part,eco,53.6,0.0,11.1,,0,6696.5,27674,register file clocks gated; gates on the nearest leaf buffer's input net; gate clock slew up to 136 ps typical
part_gating_1,781995c,part,signoff,59.5,0.0,10.8,,,,,whole run fails only record; power 28.8 mW (64.9 before); register files 18.9 mW; drop 0.45%; skew 73.4 ps
part_gating_2,f479a29,part,cts,49.2,0.0,10.0,,,6653.3,26980,each macro's gates under a BUFx12 one level above the nearest leaf buffer; gate clock slew 15 ps typical
part_gating_2,f479a29,part,route,54.9,0.0,1.7,1,0,6691.0,27609,extracted; utilization 57.3%
part_gating_2,f479a29,part,eco,54.9,0.0,10.6,,0,6697.2,27714,SLVT 2.1%
part_gating_2,f479a29,part,signoff,61.6,0.0,10.5,,,,,whole run PASS; power 28.8 mW; register files 18.9 mW; drop 0.24%; skew 47.4 ps; port skew 10.6 ps; clock slew 23 ps
top_final_9,08d32e6,top,final,108.1,0.0,13.1,0,0,4482.8,28829,M8 and M9 2 um straps every 6 um a net; M7 still 5.44 um
top_final_9,08d32e6,top,signoff,,,,,,,,grid power ir only: IR 1.57% VDD 1.50% VSS with 64.9 mW a partition; bumps on a 42 um square array a net
top_final_10,08d32e6,top,final,112.3,0.0,8.9,0,0,4421.5,28023,M7 pitch 5.41 um with a strap pair over each partition's middle
top_final_10,08d32e6,top,signoff,112.9,0.0,10.2,,,,,drc (257 windows) lvs routing slack electrical pass; IR 1.21% VDD 1.13% VSS with 64.9 mW a partition
top_final_11,08d32e6,top,final,149.6,0.0,8.1,0,0,4593.1,30409,on the gated partition's views; bump columns tied to the partition pitch
top_final_11,08d32e6,top,signoff,140.4,0.0,2.1,,,,,whole run PASS; IR 0.48% VDD 0.47% VSS at 250 mW; 1.08% and 1.05% with 64.9 mW a partition
sizes_1,645955f,both,analysis,,,,,,,252121,cells by unit from the synthesized netlists and final DEFs of f2adc20; partition 27714 placed (estimate 26000); top 30409 (13000); planned size corrected in the specification
models_1,86672e4,both,check,,,,,,,,"timing models against each level's own timing at SS TT FF: partition within 0.4 ps; block views stale (off by 195 ps) until rewritten from the final layout, then within 1.3 ps"
worst_paths_1,14d8acd,both,analysis,54.9,0.0,2.1,,,,,three worst setup at SS and hold at FF per level and mode; top shift FF hold +2.1 ps at scan_in[2]; flat func and shift at both corners
top_hold_cells_1,14d8acd,top,analysis,,,,,,,5780,hold cells by class: cr_ 1645 dec_ 1119 scan 694 ring 18 partition outputs 2246 other 58; 731/1720/2343 freed by a 20/40/60 ps chip minimum (estimate)
handoff_sdc_1,b9ece99,both,check,,,-1.6,,,,,hand-off constraints read back: within 4.9 ps of sign-off on its parasitics and 17.8 ps on the flow's; top shift FF hold -1.6 ps with the hand-off reference pin
release_bars_1,69c1abf,part,signoff,61.6,0.0,10.5,,,,,whole run --record PASS 29 checks; --release PASS 30; die area 12317 um2 within the outline goal; faults pass
release_bars_1,69c1abf,top,signoff,140.4,0.0,2.1,,,,,whole run --record PASS 30 checks; --release PASS 31; die area 124230 um2 within the outline goal; faults pass
release_2,1447138,both,release,61.6,0.0,2.1,,,,,Release 1.0 from a clean checkout: make signoff PASS at both levels (30 and 31 checks) and every own check in 2761 s; --release PASS at both; make handoff 21 files; first attempt on fd61de0 failed the hand-off read-back (parse-time library lookup)
part_r11_1,668e400,part,final,61.8,0.0,10.4,,,4845.2,27731,routed stages on the open extractor's parasitics (sign-off's SPEF net for net); timer inputs one by one; hold margin 3 ps at every stage; flow-mode port offsets from the correlation; 1022 hold cells (release 1.0: 1150)
top_r11_1,668e400,top,final,157.1,0.0,3.7,,,4324.8,26422,same settings and a new ECO stage on extracted wires; cr_ flow padding 15 to 4 ps; decoder outputs relaxed 10 ps; 1732 hold cells (release 1.0: 5780); one DECAPx2b placed by the ECO fill
top_r11_2,1409683,top,final,157.1,0.0,3.7,,,4324.8,26422,fill cells limited to those with a netlist model; no DECAPx2b; figures unchanged
corr_1,1409683,both,correlate,,,,,,,,release 1.0 database with release 1.0 timing: 2 of 36 (part) and 0 of 30 (top) classes within 3 ps; release 1.1: every register class within 1.0 ps (part) and 0.2 ps (top); port classes differ by the reference register's arrival
hold_1,1409683,part,signoff,61.9,0.0,10.4,,,4845.2,27731,whole run --record PASS 29 checks; --release PASS 30; SLVT final netlist 2.04%
hold_1,1409683,top,signoff,157.1,0.0,6.0,,,4324.8,26422,whole run --record PASS 30 checks; handoff read-back within 1.0 ps on both parasitics; SLVT final netlist 5.11%; flat hold +6.0 ps
release_3,2193249,both,release,61.9,0.0,6.0,,,,,Release 1.1 from a clean checkout: make signoff PASS at both levels (30 and 31 checks) and every own check in 2110 s; --release PASS at both; make handoff 21 files; 1022 and 1732 hold cells; CI 23 passed
spares_1,c0f0335,part,final,66.0,0.0,9.7,,,4889.3,28264,spare groups on 2 um bins aimed at 16 um with an OAI22 in each: 35 groups; 13 cells 20.0 to 21.3 um from a kind after the clock tree stage (hold cells and the register files' clock gates by the macros); bins made 1 um and every row counted
spares_1,c0f0335,top,place,125.6,0.0,-12.8,,,3975.0,23558,74 groups with an OAI22 in each (1.9% of the cell area); the OAI22 left out of the group
spares_1,c0f0335,part,signoff,62.8,0.0,9.7,,,4878.5,28110,39 spare groups; SIGNOFF PASS 30 checks (equivalence structure and gate-level simulation with the spares)
spares_1,e2af1ff,top,final,110.1,0.0,4.6,,,4383.6,26732,one delay stage taken off the late spine column (skew 30.3 ps after routing on release 1.1's placement) cost 47 ps of setup into the aligner; change left out
spares_1,e2af1ff,top,final,128.4,0.0,4.2,,,,,partition clock change moved the top's placement; worst aligner path 128.4 ps on the flow's extraction
spares_1,43278ea,part,signoff,70.8,0.0,9.7,,,4872.3,28027,register-file clock buffers on a branch of their own: skew 14.7 ps; 39 groups 17.96 um 0.85%; whole run --record PASS
spares_1,43278ea,top,signoff,157.4,0.0,6.7,,,4395.0,26935,ECO setup margin 160 ps; 72 groups 18.58 um 1.75%; hold cells 1500; skew 37.2 ps; whole run PASS; flat hold +6.7 ps
release_4,0ce1f0d,both,release,70.8,0.0,6.7,,,,,Release 1.2 from a clean checkout: make signoff PASS at both levels (30 and 31 checks) and every own check; --release PASS at both; make handoff 29 files; 998 and 1500 hold cells; spares 39 and 72 groups; CI 24 passed
eco_1,315cf3a,part,eco,70.8,0.0,9.7,,0,4872.3,28027,"ECO 1 on release 1.2's final partition: 12 spares from 6 groups (farthest 22.0 um) reconnected, 27 nets rerouted incrementally with no violation; frozen 0 changes; final stage setup and hold as release 1.2"
eco_1,315cf3a,part,signoff,70.8,0.0,9.7,,,4872.3,28027,dmp_part_eco1 whole run --record PASS (30); cells added/removed/moved/resized 0; nets_rerouted 27; coverage 100/98.3%; mutants 28/30 and 18/20; power 29.05 mW
eco_1,315cf3a,top,signoff,157.4,0.0,6.7,,,4395.0,26935,dmp_top_eco1 whole run --record PASS (31): release 1.2's top with the ECO partition; frozen incl. netlist and placement 0 changes; nets_rerouted 0; block power 251.85 mW
release_5,5bf1d21,both,release,70.8,0.0,6.7,,,,,Release 1.3 (release 1.2 with ECO 1) from a clean checkout: make signoff PASS at all four levels (30 31 31 32 checks) and every own check; --release PASS at all four; make handoff 31 files; base DEFs equal to release 1.2's; CI 29 passed
grade_1200_1,4cdbe43,part,signoff-timing,43.7,0.0,9.4,1,0,4878.8,28458,trial at 833.333 ps: flow settings of release 1.2; slack group at 1.2 GHz (+180.1 ps at 1.03125 GHz); gain scaling worst class; SLVT 8.3%
grade_1200_1,4cdbe43,top,signoff-timing,85.8,0.0,3.8,,,4409.1,27202,trial at 833.333 ps; cr_ inputs worst class; reset bound +152.0 ps; SLVT 15.7%; +222.2 ps at 1.03125 GHz
grade_1200_2,ade782f,part,signoff,65.1,0.0,9.2,,0,4892.0,28477,dmp_part PASS (29) +201.5 ps and dmp_part_1200 OPEN (case timing of the locked cases) +65.1 ps; --record; SLVT 8.67%; power 28.92 / 32.37 mW
grade_1200_2,ade782f,top,signoff,57.5,0.0,3.9,,0,4500.2,28324,dmp_top PASS (30) +193.8 ps and dmp_top_1200 OPEN (levels) +57.5 ps; --record; SLVT 11.69%; block power 251.6 / 281.5 mW; hold cells 2987
release_6,b675420,both,release,65.1,0.0,3.9,,0,,256140,Release 2.0 from a clean checkout: make -j2 signoff exit 0 (3668 s); dmp_part PASS 30 and dmp_top PASS 31 also with --release; dmp_part_1200 and dmp_top_1200 OPEN for the listed case-timing items only; handoff 33 files; DEFs equal to the recorded runs
top_hold_cells_2,f1de09b,top,cts,42.1,0.0,4.7,,,4326.6,25494,spine chain trimmed per column against the partition model's clock tree arcs at FF (3 stages off columns 0 3 4 and 2 off the others); 1167 hold cells at the clock stage against 2955; flow mode
top_hold_cells_2,f1de09b,top,final,92.6,0.0,3.5,0,0,4384.8,26651,top hold cells 2987 -> 1244 (partition pins 1460 -> 1); partition DEF unchanged; flow mode
top_hold_cells_2,f1de09b,top,signoff-timing,89.6,0.0,3.9,,0,4384.8,26651,dmp_top +226.0 ps and dmp_top_1200 +89.6 ps (28 passed each; lock levels record failed: testbenches newer than the lock and partition GDS rewritten after its run); skew 23.1 ps SS; no --record
bench_hold_1,eabe0b3,part,signoff,65.1,0.0,9.2,,0,4892.0,28477,power_up run kills the receiver-hold mutant: mutants 27/30 -> 28/30 at both grades; dmp_part and dmp_part_1200 --record 28 passed; lock failed alone; 1.2 GHz bench coverage mutants gatesim pass on tests/cases/grade_1200
reset_x_2,a8dcbd6,top,sim,,,,,,,,block four-state testbench under the power-up rule: 9 runs pass on RTL and on the final netlists; synthesized partition without the receiver hold fails when rst_n rises after the second ring_clk edge
top_hold_cells_2,7c39a71,top,signoff,89.6,0.0,3.9,,0,4384.8,26651,dmp_top +226.0 ps and dmp_top_1200 +89.6 ps with --record: 28 passed each; lock failed (testbenches newer than the lock); levels open through the partition's lock; block power 251.46 / 281.34 mW
candidate_1,e43d912,block,signoff,89.6,0.0,3.9,,0,4384.8,26651,clean checkout of the candidate tree (renewed testbenches in place): 29 passed at each of the four configurations; lock failed alone on tb/dmp_part_tb.sv and tb/reset_x_tb.sv; tops levels open; 1.2 GHz partition bench coverage mutants gatesim pass on grade_1200; every own check passed; hold cells 919 and 1244; DEFs byte-equal to the development build
main_locked_1,e43d912,block,signoff,226.0,0.0,3.9,,0,4384.8,26651,development build with the locked testbenches: dmp_part SIGNOFF PASS (30 passed) and dmp_top SIGNOFF PASS (31 passed) at 1.03125 GHz on the balanced top
release_7,347c359,both,release,65.1,0.0,3.9,,0,,254467,Release 2.1 from a clean checkout: make -j2 signoff exit 0 (3239 s); SIGNOFF PASS at dmp_part (30) dmp_part_1200 (30) dmp_top (31) dmp_top_1200 (31) and again with --release (1209/1219/2991/2968 s); signoff/pending empty; every own check passed at both grades; handoff 33 files; DEFs equal to candidate_1
ci_lanes_1,d386498,block,ci,,,,,,,,CI with the top's function items in a second lane beside the other steps: 30 passed 0 failed in 993 s at THREADS=6 beside two sign-off runs and in 1022 s at the default THREADS=8 alone (clean clone of 0235c94); 347c359 with every step in one lane: 30 passed in 1703 s at THREADS=3 beside make signoff
power_1,347c359,both,signoff,,,,,,,,Power by cause on release 2.1's sign-off runs (make power-split): partition 28.92 mW (register files 18.89 with 9.60 fixed; register clock pins 3.37; clock network 2.74); top's own 20.10 mW (clock network 7.78; register clock pins 5.03); largest avoidable shares: enabled registers on free clocks in the partition; oversized top clock leaves; 2816 unread delay-line registers at the top
trial_p4,01b80e9,part,signoff,172.3,0.0,8.2,,,4662.1,26911,partition with synthesis clock gates (4 bits) + tree slew aim 60 ps + clock buffers sized to 40 ps: 27.24 mW against 28.92 (signoff --only power slack clocks); skew 27.8 ps; the layout's scan flush failed until the gates' test enables were tied to scan_en
trial_c3,01b80e9,both,signoff,228.2,0.0,3.6,,,4280.3,26761,clock buffers sized to 40 ps at both levels on release 2.1's netlists: partition 28.49 mW; top's own cells 16.82 mW against 20.10; top clock network 4.43 mW against 7.78
dev_record_8,64db7b5,both,signoff,37.5,0.0,3.8,,0,4776.8,27515,development sign-off of release 2.2 with --record: SIGNOFF PASS at dmp_part (29) dmp_part_1200 (29) dmp_top (30) dmp_top_1200 (30); block power 231.19 / 258.63 mW (release 2.1 251.46 / 281.34); an earlier top (all clock levels sized) failed the own clock check at 72.6 ps flip-flop skew and was rebuilt with the leaves sized only (42.4 ps)
trial_p10,1de4bb4,part,signoff,154.6,0.0,7.8,,,4741.1,27402,partition with the synthesized gates joined to scan_en after global placement instead of at the floorplan: 27.48 mW and 665 clock buffers as before; the tree builder's buffer count follows the gates' test enable being live not their placement; not taken
release_8,64db7b5,both,release,37.5,0.0,3.8,,0,,247372,Release 2.2 from a clean checkout: make -j2 signoff exit 0 (3777 s beside CI); SIGNOFF PASS at dmp_part (30) dmp_part_1200 (30) dmp_top (31) dmp_top_1200 (31) and again with --release (882/875/2855/2839 s); signoff/pending empty; every own check passed at both grades; handoff 33 files; DEFs equal to dev_record_8; block power 231.19 / 258.63 mW (-8.1% at both grades)
ci_8,64db7b5,block,ci,,,,,,,,CI (.ci/run) from a clean clone of 64db7b5 at THREADS=3 beside the release run: 32 passed 0 failed in 1726 s
clock_tree_1,64db7b5,both,record,,,,,,,,clock trees of release 2.2 read as built (make clock-tree-record): partition flip-flop skew 48.5 ps (tree builder's own 10.4 ps); 1152 of 1822 partition hold cells across two clock gates; top skew 42.4 ps from gated against free branches, per-column chain rounding and the routed trunk halves
cts_nosize,64db7b5,part,cts,29.5,0.0,6.8,,,4722.4,26563,release 2.2's clock stage without the clock buffer sizing (CLOCK_SIZES empty): flip-flops 262.6 to 273.4 ps at the slow corner on estimated wires (10.8 ps) against 46.5 ps with the sizing; clock group 6.87 mW against 5.91 mW by the router's own power report at the slow corner
cts_leaves,64db7b5,part,cts,27.8,0.0,5.6,,,4725.2,26573,release 2.2's clock stage with the leaves sized only: 30.5 ps of flip-flop skew on estimated wires; clock group 6.23 mW by the router's own power report
top_power_up_1,f5f70c4,top,signoff,,,,,,,,candidate tree with tb/proposed/dmp_top_tb.sv (run power_up with gains after it): dmp_top and dmp_top_1200 --only design bench coverage mutants gatesim SIGNOFF PARTIAL with every item passed; mutants 28/30 -> 29/30 at both grades (mutant 4 caught) and control 20/20; coverage 100% / 98.9%; gate-level 24/24; the three random starts of each gate-level run differ; make power-up-netlist 16 runs pass from seeds 1 to 4 with different starts
ci_9,,block,ci,,,,,,,,CI (make ci THREADS=4 with two threads a lane) from a clean clone of the proposed testbench's tree before it joined the main line: 33 passed 0 failed in 2296 s; main lane 992 s; second lane 1148 s for the locked top function items and 1148 s for the proposed testbench (make candidate-function-ci; mutant 4 caught); lock not applicable (no lock beside the clone)
dev_record_9,b8e839b,both,signoff,80.2,0.0,3.9,,0,4677.9,27217,development sign-off of release 2.3 with --record: SIGNOFF PASS at dmp_part (29) dmp_part_1200 (29) dmp_top (30) dmp_top_1200 (30); block power 230.14 / 257.52 mW (release 2.2 231.19 / 258.63); flip-flop skew 22.6 / 24.7 ps at SS; hold cells 945 / 1430; partition setup at 1.2 GHz +80.2 ps; partition SLVT 13.29%
release_9,7736612,both,release,80.2,0.0,3.9,,0,,244614,Release 2.3 from a clean checkout: make -j2 signoff exit 0 (3633 s beside CI); SIGNOFF PASS at dmp_part (30) dmp_part_1200 (30) dmp_top (31) dmp_top_1200 (31) and again with --release (624/637/2190/2191 s); signoff/pending empty; every own check passed at both grades; handoff 33 files; DEFs equal to dev_record_9; flip-flop skew 22.6 / 24.7 ps; hold cells 945 / 1430 / block 8990; block power 230.14 / 257.52 mW
ci_10,7736612,block,ci,,,,,,,,CI (.ci/run) from a clean clone of 7736612 at THREADS=3 beside the release run: 34 passed 0 failed in 2416 s; second lane 1231 s (top function items) and 1182 s (proposed top testbench); an earlier run on fba026d failed ci-spares (no 3_cts.chains in CI's placement-only flow), fixed in b8e839b
status_crossing_1,22b0200,part,rtl,,,,,,,,reset crossing runs on revision 3 and 4 RTL: on revision 3 core_status both ring_transfer fail (held data changed unacknowledged; ring node took status held data 0.325 ns after it changed) and the top's core_status fails; on revision 4 28 partition runs and 4 top runs pass; four-state runs and both locked testbenches pass
layout_r4_1,22b0200,both,final,,,,,,,,first layouts of revision 4 with release 2.3's flow: own clock check fails (partition 33.7 ps at SS against 25; top 34.4 SS and 32.2 FF against 30); sign-off's own checks pass
clock_trim_1,5d6188b,both,eco,,,,,,,,clock trim on routed parasitics at the ECO stage (window 8 ps): partition 22.3 / 17.9 ps (SS / FF) with 93 cells trimmed; top 28.7 / 28.1 ps with 156; partition hold cells 1154 (no trim 1173; window 12: 1138 with 24.8 ps)
dev_record_10,5d6188b,both,signoff,68.8,0.0,4.3,,0,4682.6,,development sign-off of revision 4 with --record: SIGNOFF PASS at dmp_part (29) dmp_part_1200 (29) dmp_top (30) dmp_top_1200 (30); block power 232.70 / 260.35 mW; partition setup at 1.2 GHz +68.8 ps; hold cells 1154 / 1715 (block 10947); partition SLVT 8.51%
release_10,9a36579,both,release,68.8,0.0,4.3,,0,,240834,Release 2.4 from a clean checkout: make -k -j2 signoff exit 0 (4207 s beside CI); SIGNOFF PASS at dmp_part (30) dmp_part_1200 (30) dmp_top (31) dmp_top_1200 (31) and again with --release (769/776/2278/2236 s); signoff/pending empty; every own check passed at both grades; handoff 33 files; DEFs equal to dev_record_10; flip-flop skew 22.3 / 28.7 ps; hold cells 1154 / 1715 / block 10947 (target 10000 missed); block power 232.70 / 260.35 mW
ci_11,9a36579,block,ci,,,,,,,,CI (.ci/run) from a clean clone of 9a36579 at THREADS=3 beside the release run: 36 passed 0 failed in 2772 s; second lane 1344 s (top function items) and 1423 s (proposed top testbench; top mutant 4 survives it on revision 4, 28 of 30)
