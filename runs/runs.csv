run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,utilization,note
standin_01,stand-in,6_placed,48.9,0.0,-8.0,0.10,,,5941,0.519,flow development on a stand-in top with the real ports and 24 SRAMs
first_synthesis,ENTRIES=24 (first core RTL),1_synth,,,,,,32850,5011,,Liberty area before the scan swap; 32874 cells and 29228 um2 with the 24 macros; 7390 flops
run_a,ENTRIES=32,6_placed,47.5,0.0,-0.8,0.099,,42661,7021.3,0.531,synthesis without a late derate
run_b,ENTRIES=32,6_placed,47.4,0.0,2.3,0.099,,42759,7040.2,0.532,synthesis with a late derate of 1.10; kept as base_01
base_02,working tree after d70b586,6_placed,51.4,0.0,5.6,0.10,,42771,7083.8,0.531,RTL under edit; synthesis 39519 cells; ECO margin events +170.7 ps launch +354.8 ps
ci_01,d70b586 with working tree,3_global,,,,,,,,,make ci in 8 min 51 s: every flow step passed; the testbench failed test=chains
route_pins,ENTRIES=32,9_route,31.4,0.0,10.0,11,1507,41193,6387.9,0.539,routing trial on the base_01 placement; overflow in gcell edges; R0 counter bank pins on M5 tracks; timing of the global route
scan_hold,ENTRIES=32,8_groute,65.1,0.0,10.1,2,,50318,7835.7,0.543,overflow in gcell edges; serpentine scan chains after the tree; 6769 hold buffers; before the regrouping by leaf
layout_01,ENTRIES=32,10_final,103.6,0.0,12.1,2,0,46504,7555.0,0.539,overflow in gcell edges; first GDS; chains by leaf; whole sign-off: layout checks pass but 188 unbuffered ports; tree pins 74.9 ps at TT
layout_02,ENTRIES=32,10_final,45.5,0.0,12.7,7,0,46705,7498.4,0.539,overflow in gcell edges; revised RTL; tree cells at most 60 um apart; every port buffered; whole sign-off PASS (setup +61.2 ps at SS); project checks pass
eco_01,ENTRIES=32,eco_5_final,45.5,0.0,12.7,,0,46705,7498.4,0.539,launch port ECO on layout_02; launch pins on the east half of the south edge; 146 port buffers moved and no cell added; whole sign-off PASS (setup +61.2 ps at SS; launch outputs +219.5 ps at 590 ps)
groute_03,ENTRIES=32,10_final,30.6,0.0,12.3,1,0,46187,7448.8,0.538,overflow in gcell edges; channel between the SRAM rows and 16 um bank channels; 7 to 1 at global route (WNS +17.9 ps hold +10.3 ps there); sign-off slack electrical routing placement pass (setup +42.9 ps at SS)
scan_enable,ENTRIES=32,10_final,48.6,0.0,12.7,6,0,46527,7490.6,0.539,overflow in gcell edges; layout rerun from the floorplan with scan_en timed for hold in the flow; shift mode times scan_en against both clocks within 10 ns; slack electrical sdc constrained exceptions and clocks pass; scan_en hold +97.6 ps at SS and +55.5 ps at FF (layout_02 -18.5 and -14.5)
release_1_0,ENTRIES=32,eco_5_final,28.2,0.0,13.4,3,0,47592,7554.4,0.539,overflow in gcell edges; release 1.0 from a clean clone; walk queue fix; both levels SIGNOFF PASS in record and release runs (setup +36.0 ps at SS; hold +13.0 ps at FF; ECO 146 cells moved)
walker_bench,1.0 and 1.1 walker hold,bench,,,,,,,,,release 1.1 bench patch (chains sections 2600-2603); 1.0 RTL fails (event_to_put_cycles 207; first put 9 cycles in the WRITE_LINK stream); 1.1 RTL passes all twelve runs (8; true conflicts 16)
walker_eco_2,1.1 draft with queue bypass,eco_2_groute,-810.5,,10.6,,,,,,functional patch of 1524 cells on the routed base without repair; hold on the SRAM address select; rule revised
walker_eco_3,1.1 walker hold,eco_2_groute,21.5,,11.6,,,,,,patch of 1463 cells; repair over the whole design added or resized 4606 cells and rerouted 17000 nets
walker_eco_4,1.1 walker hold,eco_2_groute,6.2,,12.2,,,,,,repair kept to the changed neighbourhood; 2530 cells added or resized
walker_eco_5,1.1 walker hold,eco_5_final,2.1,0.0,13.4,,0,48900,7683.5,0.541,1.0 hold net tied off; patch of 953 cells; routed; whole sign-off passes but record (setup +17.4 ps at SS; hold +13.0 ps at FF; 1963 added 163 moved)
release_1_1,1.0 and 1.1 walker hold,eco_5_final,2.1,0.0,13.4,3,0,48900,7683.5,0.541,release 1.1 from a clean clone of 4f5960c; all four levels SIGNOFF PASS in one make signoff RECORD=1 (78 min); 1.1 base setup +17.4 ps and 1.1 ECO +21.3 ps at SS; hold +13.0 ps at FF; 1963 and 2061 cells added
release_1_1_bars,1.0 and 1.1 walker hold,eco_5_final,2.1,0.0,13.4,3,0,48900,7683.5,0.541,release bars over all four 1.1 levels from a clean clone of f39ae93; make signoff RELEASE=1 passed 12 of 12 in 88 min; record check 18 of 18 on each 1.1 level
spare_stage,1.1 walker hold with spares,spare_3_final,7.4,0.0,13.4,,0,50356,7828.8,0.543,89 clusters 1358 spare cells in fill of both 1.1 levels; tie nets routed with other wires held; development sign-off passed but frozen (spare flops as added; fixed) and record
metal_reach,1.2 put-field hold on spare levels,patch,,,,,,,,,gate-level patch 257 gates (96 compares) and 140 load pins; 9 clusters within 25 um hold 18 compare cells; metal-only ECO not made
put_read_path,1.1 and 1.2 RTL placed from scratch,6_placed,49.6,0.0,24.2,,,43976,7125.2,0.532,fire pick to put-field SRAM pins +101.8 ps (1.1) and +195.9 ps (1.2) at placement; figures in the row are the 1.2 placement's
release_1_2,1.1 walker hold with spares,spare_3_final,7.4,0.0,13.4,3,0,50356,7828.8,0.543,release 1.2 from clean clones of e63ae54; make signoff RECORD=1 and RELEASE=1 LEVELS=spare-base spare-eco each 6 of 6 in 82 min; SIGNOFF PASS at both spare levels; setup +16.1 and +21.4 ps at SS; first record run of 57be0fe failed the own chain check on spare flops
put_bounds,1.2 put-field hold RTL,bench,,,,,,,,,sections 2705 and 2706 pass on the 1.2 RTL (two-write held pick 10 bound 10; other-SRAM turn 8 bound 8); release 1.1 and four faulty copies fail; chains 41298 cycles; coverage 100 and 100; mutants 29 of 30 and 19 of 20
put_patch,1.2 put-field hold on spare levels,patch,-70.7,,,,,,,,base-layer patch by function: core 64 gates (DISARM compare reused) but 560/572 cloned picker gates leave 372 of 12635 endpoints different; mask setup bound -70.7 ps base and -66.5 ps revised top (WNS column); copied cones remove 1988 start cells and reach -181.7 ps at global route; ECO not made
put_fresh,1.2 put-field hold RTL from scratch,10_final,72.1,0.0,12.5,,0,46759,7462.5,0.537,scratch sign-off configuration outside the repository: 28 checks pass and only the record check fails; placement and clock tree new so not an ECO; comparison for run put_patch
put_select,1.2 put-field hold on spare levels,put_1_place,-19.8,,12.2,5462,,,,,late-select patch proved on both levels (390 endpoints; 2567 and 2570 cells added; no start cell removed or moved); WNS column base at global route (revised top -126.5 ps); overflow column gcell edges short with M2-M5 open and V5 up held; fits with M6 open; not routed
put_layout,1.2 put-field hold RTL on the 1.2 floorplan,eco_5_final,33.5,0.0,12.9,4,0,48286,7647.3,0.540,new implementation: base flow with the 1.0 netlist's floorplan then the 1.2 spare stage (90 clusters 1373 cells) then the 1.0 port ECO (146 moved 301 nets rerouted); development sign-off runs pass all but record at both levels; floorplan comparison equal to both 1.2 levels and fails on 5 planted faults; overflow column 4 gcell edges before detailed routing of the base
release_1_3,1.2 put-field hold RTL on the 1.2 floorplan,eco_5_final,33.5,0.0,12.9,4,0,48286,7647.3,0.540,release 1.3 from clean clones beside the lock; make signoff RECORD=1 LEVELS=put-base put-eco on 4232f47 6 of 6 in 52 min and RELEASE=1 on db2c901 6 of 6 in 49 min; SIGNOFF PASS at both levels with lock and record; own checks and floorplan comparison pass at both; overflow column base before detailed routing
arm_bench,forced ARM bench sections on the 1.2 and 1.4 RTL,bench,,,,,,,,,sections 2800 to 2807 in chains: 1.2 RTL fails 8 of 8 (V2 case 15 cycles at WRITE_WAIT 1 and 30 at 16; streams worst 461); 1.4 RTL 12 of 12 runs pass with event_to_put_cycles 8
arm_layout,1.4 RTL on the 1.3 floorplan,eco_5_final,61.3,0.0,12.8,3,0,57637,8648.5,0.557,new implementation after the ECO measure (7145 cells over the 1.2 netlist; cone patch stops at 45 new register inputs): base flow then the 1.2 spare stage (99 clusters 1510 cells) then the port ECO (146 moved 291 nets rerouted); development sign-off passes all but record at both levels; floorplan comparison equal to both 1.3 levels
release_1_4,1.4 RTL on the 1.3 floorplan,eco_5_final,61.3,0.0,12.8,3,0,57637,8648.5,0.557,release 1.4 from clean clones beside the lock; make signoff RECORD=1 LEVELS=arm-base arm-eco on 4e7ce60 in 39 min (sign-off PASS both; own checks failed on a missing floorplan DEF rule and passed after 8f18bf4 in the same build) and RELEASE=1 on 21630d7 6 of 6 in 41 min; SIGNOFF PASS at both levels with lock and record; mutants 29/30 and 19/20
fast_trial,1.4 RTL at 1.000 ns (base settings),6_placed,29.3,0.0,19.3,,,55948,8453.4,0.554,synthesis 48049 cells 15.95% SLVT; every path class meets at placement (worst +25.9 trigger word to the table); continued: tree +4.1 and global route +13.4 with 63 edges over (6 before repair); not routed
fast_layout,1.4 RTL at 1.000 ns (grade settings),10_final,22.0,0.0,14.1,5,0,61467,9110.4,0.564,attempt 8 of 8 (setup margin 15; sizing only on global routes; router reserve 15%; tree 50 ps 40 um 25 um clusters 20 ps skew; hold repair keeps 40 ps setup); spare stage 91 clusters 1388 cells worst reach 20.9 um; development sign-off of the level: setup +20.90 hold +37.52/+13.55 112.4 mW all checks pass but record
release_1_5,1.4 RTL at 1.000 ns (trigger_engine_fast) and the 1.4 levels,spare_3_final,20.9,0.0,13.5,5,0,62855,9248.8,0.567,release 1.5 from clean clones beside the lock; make signoff RECORD=1 LEVELS=arm-base arm-eco fast on 6cb3934 9 of 9 in 61 min and RELEASE=1 on d5e55de 9 of 9 in 64 min; SIGNOFF PASS at all three levels; 1.4 final DEFs byte for byte those of release_1_4; power 112.4 mW
compact_trial,1.4 RTL in the compact slot (272.160 x 198.000 um),8_groute,38.8,0.0,10.6,0,,55897,8640.1,0.650,attempt 1 (south strip 10 um; row channel 11.7 um) +27.2 ps with 1 edge over at the west row channel's mouth; attempt 2 (south strip 6 um; row channel 15.6 um) 0 edges; every path class meets at placement
compact_layout,1.4 RTL in the compact slot (trigger_engine_compact),spare_3_final,59.2,0.0,13.0,0,0,57748,8717.4,0.652,scan ports at the locked catch-all budgets; spare stage 85 clusters 1297 cells worst reach 18.4 um; development sign-off: setup +70.19 hold +35.51/+12.58 IR 0.97% 95.42 mW; all checks pass but record; own checks and views read-back pass; tree at 60 um between cells not taken
release_1_6,1.4 RTL in the compact slot (trigger_engine_compact) with the 1.4 levels and the 1 GHz grade,spare_3_final,59.2,0.0,13.0,0,0,57748,8717.4,0.652,release 1.6 from clean clones beside the lock; make signoff RECORD=1 LEVELS=arm-base arm-eco fast compact on 86ea944 12 of 12 in 66 min and RELEASE=1 on 81acd36 12 of 12 in 68 min (a first RELEASE=1 run on 30d47e7 stopped when the disk filled in the revised top's checks); SIGNOFF PASS at all four levels; earlier final DEFs byte for byte those of release_1_5; views read-back passes on the revised top and the derivative
repair_bench,release 1.7 repair bench sections on the 1.4 and repaired RTL,bench,,,,,,,,,sections 2900-2914 in probes and chains and section 2812 at n = 0 (15 and 16 cycles); 1.4 RTL fails probes (9 errors) and chains (10) with 2812 2900-2904 2907 2911 and 2914 failing; repair of ef3261f passes all twelve runs (event_to_put_cycles 8; true conflicts 16) in 8.8 s of processor time
release_1_7,repaired 1.4 RTL at the four levels (trigger_engine_arm eco_arm fast compact),spare_3_final,44.5,0.0,12.2,0,0,66961,9642.4,0.573,record run make signoff RECORD=1 LEVELS=arm-base arm-eco fast compact on 1355403 from a clean clone: 10 of 12 steps in 167 min; SIGNOFF PASS at the base (+44.48 ps) revised top (+44.48 ps; ECO 22 added 148 moved) and compact (+62.27 ps); grade sign-off killed by the out-of-memory killer beside a CI run and run again alone; compact views read-back timing part failed (+34/-16 ps); release-bar run make signoff RELEASE=1 on 9fc2d69 from a new clean clone: 12 of 12 in 203 min with SIGNOFF PASS at all four levels and every own check passing (final DEFs byte for byte the record's); views read-back fixed (parasitics before constraints 9fc2d69; credit of the compared path 77461a1) and passing at all four levels on fde4a4d
bench_16,release 1.7 bench at ENTRIES=16 on the repaired and 1.4 RTL,bench,,,,,,,,,make bench-16 and bench-16-before on 3e5e179 with programs made for 16 entries; repaired RTL passes 8 of 12 runs and 1.4 RTL 7; workload samebank table and chains fail on both on bench assumptions of 24 or 32 entries (sections 0 2500 2704 2801 2803 2804); the 1.4 RTL also fails probes (2902-2904 2907 2911; 2902 at 2002 cycles and BANK_CONFLICTS 4) and 2812 2900 2901 2914 in chains as at 32; no fault of the repaired RTL at 16 entries
