run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
lead-r1,12b4b2a,roc_slice,synthesis,,,,,,3234.6,23837,ORFS synthesis; cells include 6 SRAM macros; area without macros
lead-r1,12b4b2a,roc_slice,detail_place,0.0227,0.0,-0.0075,,,3650.4,23167,func SS ideal clocks; bist +0.0227; shift +6.638 on ungated registers only; hold before the clock tree
lead-r1,12b4b2a,roc_top,synthesis,,,,,,1710.1,11559,own cells without the eight slices
flow-top-1,2b8558a,roc_top,detail_place,-0.7416,-59.486,-0.0053,,,4064.6,24966,RTL of 2b8558a and flow as of 1c5068d; func SS ideal clocks; home-agent port paths along the full-height east fence
back-cts-1,0bd6868,roc_slice,cts,-0.0311,-0.1565,-0.3743,,,4132.5,,placement of 05:58; SS; SRAM clocks on the nearest register leaf; area with taps; FF setup +0.0999 hold -0.2347
back-cts-2,5ce7722,roc_slice,cts,-0.0767,-0.3520,-0.3390,,,3951.2,,placement of 06:14; SS; one clock buffer per SRAM; area with taps; FF setup +0.0862 hold -0.2147
back-gr-1,5ce7722,roc_slice,global_route,-0.0784,-0.3058,-0.3452,0,,3975.5,,from back-cts-2; SS; adjustment 0.25 on M2 to M6; area with taps; FF hold -0.2184
back-cts-3,788615b,roc_slice,cts,-0.3635,-0.8718,-0.3230,,,4144.2,27998,placement of 07:30; SS; rst_n to hasnp_ready is combinational in the RTL; 3614 hold buffers; FF setup -0.3298 hold -0.1954
back-gr-2,788615b,roc_slice,global_route,-0.3480,-1.3069,-0.3340,0,,4218.5,,from back-cts-3; SS; adjustments 0.6 0.45 0.2 on M2 M3 M4-M6; area with taps; FF setup -0.3143 hold -0.2073
flow-slice-1,c53e717,roc_slice,detail_place,0.0165,0.0,0.0062,,,330,2366,slice shell RTL; func SS ideal clocks; short macro arrangement 85.97 x 106.38 um
flow-slice-2,5ceb0a1,roc_slice,detail_place,-0.0034,-0.0096,-0.0075,,,3368.2,21427,full RTL of 05:53; func SS ideal clocks; u_lookup/decided_line to u_pending/list_tail 26 levels; placer overflow estimate 0.29% of tiles
flow-slice-3,1c5068d,roc_slice,detail_place,-0.3635,-0.3635,-0.0074,,,3651.4,23203,RTL of 07:30 before 12b4b2a; rst_n to hasnp_ready combinational; next worst +0.0034; 111.888 x 138.780 um at 52.5%
flow-top-0,0bd6868,roc_top,floorplan,,,,,,1708.1,11556,global placement diverged with any fence (GPL-0304); fences moved after global placement
flow-top-2,1c5068d,roc_top,global_route,,,,553967,,4064.6,24966,congestion map only; M3 overflow 327108 and M2 142135 in gcells over the slices; not traced further
back-route-1,5ce7722,roc_slice,route,-0.0446,-0.1610,-0.3565,0,3,3975.5,,from back-gr-1; SS extracted; 192430 um of wire; 3 M4 spacing markers at stacked SRAMs; FF setup +0.0903 hold -0.2235; 13127 s
back-final-1,96f2e5a,roc_slice,final,-0.0446,-0.1610,-0.3565,0,3,3975.5,,from back-route-1; filled; GDS and views written; sign-off placement macros grid antenna lvs pass; routing fails on the 3 markers
back-route-2,788615b,roc_slice,route,-0.3461,-0.5851,-0.3251,0,3,4166.3,28299,from back-gr-2; SS extracted; 203268 um of wire; 3 M4 spacing markers at stacked SRAMs; FF setup -0.3134 hold -0.2000; 14495 s
rtl-ha-0,a5a14ed,roc_top,synthesis,0.2281,0.0,,,,1710.1,11559,top RTL of b20cf8f; OpenSTA func SS ideal wires and clocks with the slice timing model; slice pin into u_ha_port 10 levels; snoop read pointer to the wakes 13
rtl-ha-1,952c120,roc_top,synthesis,0.2393,0.0,,,,1944.5,12494,landing steering and head registers in u_ha_port; timed as rtl-ha-0; slice pin into u_ha_port 4 levels; port register to the wakes 5; not placed
checks-scan-1,ff326e2,roc_slice,scan_stitch,,,,,,,,scan-shift PASS: one chain of 4423 flops shifts every bit in Icarus (282 s); was every 1 read as x; fault target caught
checks-power-1,8db8c59,roc_slice,detail_place,,,,,,,23144,power-ratios on the placed netlist at SS with pin loads only: full 2.867 mW; quarter 58.5% (limit 40%); idle 27.2% (limit 15%); leakage 0.62 to 0.78 mW
checks-ir-1,eee248b,roc_slice,detail_place,,,,,,,23144,ir-maps at 1.25x full load: VDD 0.595% VSS 0.673% (limit 0.75%); cells 2.867 mW and SRAMs 4.765 mW; sources at the top's M7 crossings
back-cts-4,0c14070,roc_slice,cts,-0.0022,-0.0048,-0.3848,,,,,placement of 14:02 on RTL 0c14070; held cone's other loads behind branch buffers; clock_stopped unreachable by hold repair; FF setup +0.1158 hold -0.2407; 1105 hold buffers
back-cts-5,0c14070,roc_slice,cts,-0.0017,-0.0017,-0.0019,,,,,as back-cts-4 with clock_stopped on the root gate's clock and busy on a 16-buffer chain sized by setup before repair (425 ps SS); FF hold -0.0068; 813 hold buffers
back-cts-6,cc35d75,roc_slice,cts,-0.0045,-0.0045,0.0241,,,4161.7,29297,busy chain of 13 buffers to the mean arrival (323.7 against 330.8 ps SS); FF setup +0.1168 hold +0.0078; 1772 hold buffers
back-gr-3,cc35d75,roc_slice,global_route,-0.0072,-0.0289,0.0236,0,,4172.2,29420,from back-cts-6; valid inputs into fine-grained gate enables and busy; FF hold +0.0080; M2 40.7% M3 49.2% M4 29.0% M5 24.4% M6 1.4%
back-route-3,cc35d75,roc_slice,route,,,,,7059,4172.2,29420,from back-gr-3; 8 threads; pass 0 took 28 min (7059 violations; 80 to 90% of the pass took 11 min); pass 1 at 30% after 13 min with 5406; stopped
flow-slice-4,cc35d75,roc_slice,detail_place,0.0090,0.0,-0.0076,,,3699.5,,pending SRAM 20 um west of the east column (was 6 um); func SS ideal clocks; outline unchanged 111.888 x 138.780 um; 1734 taps
back-cts-7,cc35d75,roc_slice,cts,-0.0196,-0.0318,0.0240,,,4176.5,29478,from flow-slice-4; busy chain 13 buffers (324.4 against 319.4 ps SS); FF setup +0.1064 hold +0.0080; 3444 hold buffers reported
back-gr-4,cc35d75,roc_slice,global_route,-0.0132,-0.0253,0.0114,0,,,,from back-cts-7; FF setup +0.1148 hold +0.0074; M2 40.8% M3 50.2% M4 28.9% M5 24.1% M6 1.7%
power-recovery-1,855e955,roc_slice,cts,-0.0089,,-0.0053,,,,,leakage recovery on back-cts-7's database; cell leakage at SS 0.615 to 0.186 mW; hold is FF; SS setup was -0.0108
checks-scan-2,2631a9a,roc_top,scan_stitch,,,,,,,,scan-shift-top PASS: 10 of 10 chains (8 through the slice netlist and chains of 2067 and 2066 flops) shift every compared bit in Icarus; 3185 s
bench-mut-top-0,d4d4b9a,roc_top,rtl,,,,,,,,make mutants-top on 4 threads: 25 of 30 over all modules (bar 26) and 16 of 20 in control logic (bar 14); survivors 1 4 5 9 27 and 100 104 109 113; 1355 s
bench-mut-top-1,5961f1b,roc_top,rtl,,,,,,,,make mutants-top on 4 threads: 27 of 30 (bar 26) and 17 of 20 (bar 14); crossings catches 5 and 104 with held ha_srsp credits; core_reset catches 27 with a reset on full pending lists; 1411 s
bench-mut-slice-1,5961f1b,roc_slice,rtl,,,,,,,,make mutants-slice on 4 threads: 26 of 30 (bar 26) and 16 of 20 (bar 14); 525 s
bench-top-1,5961f1b,roc_top,rtl,,,,,,,,make bench-top on 2 threads: 12 runs pass in 2.7 s of processor time; 128.0 GB/s; hit latency 7 cycles; coverage 99.6% lines 98.7% branches
bench-slice-1,5961f1b,roc_slice,rtl,,,,,,,,make bench-slice on 2 threads: 12 runs pass in 2.9 s of processor time; coverage 99.5% lines 98.4% branches
checks-power-2,328e0a1,roc_top,scan_stitch,,,,,,,30487,power-ratios on the stitched top at SS with pin loads only: top cells full 4.491 mW quarter 61.4% idle 43.8%; block 27.427 mW quarter 58.9% idle 29.9% (limits 40% and 15%)
checks-ir-2,ae85d07,roc_top,scan_stitch,,,,,,,,ir-maps on a relegalized copy of the stitched top at 1.25x full load: VDD 1.935% VSS 2.837% (limit 2.25%); bumps at 50 um per rail; 7.631 mW per slice
back-route-4,cc35d75,roc_slice,route,,,,,,,,from back-gr-4; 8 threads; pass 0 at 80% after 15 min with 3881 violations (run back-route-3 13.9 min); the wider pending gap did not change the slow tenths; stopped
flow-slice-5,d3eac8b,roc_slice,detail_place,0.0004,0.0,-0.0076,,,3703.5,,pending gap back to 6 um; outer pins three M5 tracks apart (377 pins over x 21.7 to 75.9 um); func SS ideal clocks
back-cts-8,d3eac8b,roc_slice,cts,-0.0267,-0.0498,-0.0041,,,4145.8,29094,from flow-slice-5; clock_stopped mid-chain asked 290 ps of hold on the next SI; FF setup +0.1035 hold -0.0147 (TNS -0.121); 2240 hold buffers; 2140 s beside other jobs
back-gr-5,d3eac8b,roc_slice,global_route,-0.0365,-0.0926,0.0251,0,,4152.9,29176,from back-cts-8; cpl1_valid to busy across the slice; FF setup +0.1052 hold +0.0081; M2 41.3% M3 49.6% M4 30.7% M5 22.8% M6 1.9%
flow-top-3,a5a14ed,roc_top,global_route,-0.5497,-22.477,,559932,,4003.1,24698,RTL of 12b4b2a; scratch abstract of the slice placement of 13:43; first floorplan repeated; M3 310900 and M2 154857 over the slices; M7 over the slices without capacity in the router
flow-top-4,f2530c6,roc_top,detail_place,,,,,,,,RTL of 952c120; first fixes uncommitted (later 154540e); legalization failed (DPL-0036 on 7 buffers) after 40 min; a test legalization with cells moved off the slices failed the row check on 6180 end caps in the closed channels and routed with 842414 overflow
flow-top-5,f2530c6,roc_top,detail_place,-2.7006,,,,,,,placement buffers left at the cells' places before the fences; timing repair started at -2700.6 ps; stopped
flow-top-6,f2530c6,roc_top,detail_place,-0.2420,,,,,,,row check failed on 18 end caps at the mouths of the closed channels; no database; its stitched placement legalized apart routed with 502675 overflow
flow-top-7,154540e,roc_top,detail_place,-0.2445,-3.3588,-0.0058,,,4401.7,24077,func SS ideal clocks; bist the same; shift +0.9542 on ungated registers only; worst router cmd_valid to u_slice3 and scan_in[7] to u_slice7
flow-top-7,154540e,roc_top,global_route,,,,550754,,4401.7,24077,congestion map; M6 192697 M2 77198 M4 73163 M3 72569 M7 69295 M5 65832; 8817 gcells over the slices crossed sideways
back-route-5,d3eac8b,roc_slice,route,,,,,7091,4152.9,29176,from back-gr-5; 8 threads; pass 0 took 26 min (7091 violations; M5 markers 182 against 260 in back-route-3); the same tenths slow as before; stopped at pass 1
flow-top-8,0823ff8,roc_top,global_route,-0.2445,-2.8925,,330682,,3883.5,21408,floorplan of flow-top-7 in a scratch folder; stage flops' inverters follow them into the spine; M6 157413 M4 48156 M2 36741 M7 32860; wire length 1.75 m
checks-power-3,f528ffe,roc_slice,scan_stitch,,,,,,,22939,power-ratios on a slice netlist stitched with the inferred gates on scan_en: the idle run now prints its bench pass on the netlist; full 2.866 mW quarter 58.4% idle 27.1% with pin loads only
back-route-6,d3eac8b,roc_slice,route,,,,,7091,4152.9,29176,pass 0 repeated on back-gr-5 with 8 threads and no other flow: 27:48 elapsed and 3:10 processor time; stopped in pass 1 without a marker report
back-cts-9,f528ffe,roc_slice,cts,-0.0188,-0.0328,0.0233,,,,27129,rebuilt from the floorplan with the scan stage of f528ffe; 2791 hold buffers; mean register latency 342.7 ps SS and 187.8 ps FF; FF hold +0.0078
back-gr-6,f528ffe,roc_slice,global_route,-0.0214,-0.0439,0.0189,0,,4140.6,28995,from back-cts-9; FF setup +0.1078 hold +0.0072; M2 41.3% M3 49.6% M4 30.6% M5 22.8% M6 1.9%; design area 8587.6 um2 less 4447 um2 of macros
flow-top-9,6dea5f4,roc_top,detail_place,-0.3613,-2.9422,-0.0063,,,3917.0,21559,pass-through span 220 um; worst pt_out_data[124] whose output inverter stayed in the south channel 157 um from its north pin; scan_in[7] to u_slice7 and router cpl_valid to u_slice3 unbuffered over 400 um
flow-top-9,6dea5f4,roc_top,global_route,,,,303165,,3917.0,21559,congestion map; M6 185801 M4 28585 M7 25964 M2 25191 M5 21224 M3 16400; M7 capacity 3 a gcell over the slices; sideways crossings from wire buffers that legalization moved off the slices into other channels
flow-top-10,3ce3b5a,roc_top,detail_place,-0.3311,-34.804,-0.0063,,,3624.8,20051,placement buffers removed before alignment; worst scan_in[7] to u_slice7 and router cpl_row_data to u_slice3 unbuffered; many pass-through pins packed at the west end of the span, 70 um from their flops
flow-top-10,3ce3b5a,roc_top,global_route,,,,245889,,3624.8,20051,congestion map with M7 held back 0.1; M6 144384 M4 25095 M2 23806 M7 21544; sideways crossings now spine nets spilling out and snoop wires routed through the north channel
back-route-7,f528ffe,roc_slice,route,-0.0174,-0.0327,0.0134,0,0,4140.6,28995,from back-gr-6; 8 threads; 0 violations after passes of 26 42 26 12 min (7583 1050 608 7 0); 1 h 46 min of routing, 6716 s for the stage; 203725 um of wire; FF setup +0.1247 hold -0.0015
flow-top-11,6965d0d,roc_top,detail_place,-0.3311,-0.8246,-0.0058,,,3514.3,19659,pass-through pins in 22 slots of the span and the snoop merge fenced at the spine's west end; worst scan_in[7] and scan_in[3] to the far slices with no cell at all; next router cmd_valid[3] to u_slice3 -86.8 ps
flow-top-11,6965d0d,roc_top,global_route,,,,32261,,3514.3,19659,congestion map; M6 16420 M2 4205 M3 3578 M4 3202 M5 2736 M7 2120 (was 245889); wire length 1.38 m
checks-power-4,cffaf64,roc_slice,synthesis,,,,,,3332.9,23903,power-ratios on the synthesized slice at SS with pin loads only: full 3.038 mW quarter 59.3% idle 29.8%; dynamic at quarter 44.3% of full; 150 inferred gates and 120 registers on the root gate's clock
bench-top-2,15edfb1,roc_top,rtl,,,,,,,,make bench-top on 3 threads: 12 runs pass in 3.0 s of processor time; 128.0 GB/s; hit latency 7 cycles; coverage 99.6% lines 98.7% branches
flow-slice-6,4a0ab77,roc_slice,detail_place,0.0003,0.0,-0.0076,,,3653.8,23078,first round of unit gates; func SS ideal clocks; area and cells without taps; outline unchanged; 3 threads
checks-power-5,4a0ab77,roc_slice,detail_place,,,,,,,23078,power-ratios on the placed netlist of flow-slice-6 with pin loads only: full 2.506 mW quarter 50.6% idle 31.1%; dynamic at quarter 32.0% of full
bench-slice-2,469b3a5,roc_slice,rtl,,,,,,,,make bench-slice on 1 thread: 12 runs pass in 3.4 s of processor time; 128.0 GB/s; hit latency 7 cycles; coverage 99.5% lines 98.4% branches
flow-slice-7,469b3a5,roc_slice,detail_place,0.0058,0.0,-0.0076,,,3652.8,23077,second round of unit gates; func SS ideal clocks; area and cells without taps; outline unchanged; 35 clock pins on the root gate's net (270 at cffaf64)
checks-power-6,469b3a5,roc_slice,detail_place,,,,,,,23077,power-ratios on the placed netlist of flow-slice-7 with pin loads only: full 2.392 mW quarter 48.6% idle 30.4%; dynamic at quarter 29.8% of full
bench-mut-slice-2,469b3a5,roc_slice,rtl,,,,,,,,make mutants-slice on 2 threads: 27 of 30 (bar 26) and 16 of 20 (bar 14); survivors 9 25 29 and 96 100 101 108 as listed before; the tracker entry gate's enable stuck at 1 proved equivalent; 496 s
checks-power-7,cffaf64,roc_top,synthesis,,,,,,1944.5,12502,power-ratios on the synthesized top flattened by Yosys with the placed slice linked: top cells full 3.281 mW quarter 63.6% idle 46.3% (idle internal 1.192 mW); block 27.585 mW with the synthesized slice of checks-power-4
checks-power-8,15edfb1,roc_top,synthesis,,,,,,1961.7,12674,as checks-power-7 on the top with enables on the router and home-agent port registers: top cells full 2.748 mW quarter 53.9% idle 28.4% (idle internal 0.457 mW); block with checks-power-6 21.884 mW quarter 49.3% idle 30.2%
bench-mut-top-2,469b3a5,roc_top,rtl,,,,,,,,make mutants-top on 3 threads: 27 of 30 (bar 26) and 15 of 20 (bar 14); survivors 1 4 9 and 90 100 102 110 111; 110 is the BIST unit gate's state term stuck at 0 (bist_done stays high after bist_en falls until a core reset); 1250 s
checks-clock-gating-1,469b3a5,roc_top,synthesis,,,,,,,39489,make clock-gating on the synthesized netlists: 99.4% flat (slice 99.8% with 9 flops on the root gate alone; top 96.7%); 96.6% of 39521 at cffaf64 (slice 97.2% top 91.2%); fault target caught
bench-top-3,95abc0a,roc_top,rtl,,,,,,,,make bench-top on 3 threads at the RTL of 469b3a5: 12 runs pass in 3.2 s of processor time; 128.0 GB/s; hit latency 7 cycles; coverage 99.6% lines 98.7% branches
flow-top-12,0983db9,roc_top,detail_place,-0.2428,-0.5978,0.0170,,,3662.5,21528,a buffer at every port; worst scan_in[7] to u_slice7 through its port buffer and 560 um of unbuffered wire (slew 1.9 ns); the slice views give their pins no transition limit, so 3740 pins read over 250 ps
flow-top-12,0983db9,roc_top,global_route,,,,31869,,3662.5,21528,congestion map; M6 15721 M4 3522 M3 3678 M2 4045 M5 2610 M7 2293; wire length 1.39 m
back-eco-1,f528ffe,roc_slice,eco,,,,,,,,from back-route-7; repair resized 14 cells and added 77 hold buffers (588 nets rerouted); the reroute stopped in its third pass after 55 min with DRT-1231 (no access point on u_recall/release_region[17] D, a net it had not touched); no database
power-recovery-2,f528ffe,roc_slice,route,-0.0163,,0.0242,,,,28995,leakage recovery on the routed slice of back-route-7 with its SPEF in a slow-corner session: cell leakage at SS 0.6233 to 0.2461 mW (SLVT cells 6389 to 1728), setup unchanged at -16.3 ps, 6840 4809 and 2022 swaps at 150 80 and 40 ps with 1237 and 2109 undone; 437 s
back-eco-2,c094fe5,roc_slice,eco,,,,,,,,from back-route-7 with unchanged cells locked and the nets beside new cells rerouted: 164 cells new or resized and 1370 nets to reroute; first pass at 10% with no marker; stopped to free the machine for the sign-off run of scratch-final-1
scratch-final-1,0983db9,roc_slice,final,-0.0163,-0.0309,0.0242,0,,4140.6,28995,finish on a copy of power-recovery-2's database in a scratch folder (no repair stage): FF setup +0.1241 hold -0.0016; mean latency 309.6 ps SS 173.1 ps FF; GDS of 53.7 MB in 10 s; views of each corner in 60 to 70 s with clock-tree paths 341 to 404 ps SS and 199 to 206 ps FF
flow-top-13,beb8ec6,roc_top,detail_place,-0.0593,-0.1310,0.0163,,,5005.3,26591,RTL of 469b3a5 merged; 250 ps transition limit on the whole design in the flow SDC; worst router word[72] to idle_ctrl wake[7] (14 levels) and the core reset synchronizer to u_slice7 and u_slice3 rst_n; shift +0.9507
flow-top-13,beb8ec6,roc_top,global_route,,,,29721,,5005.3,26591,congestion map; M6 14851 M2 4733 M4 3648 M3 2594 M7 1978 M5 1917; horizontal over the slices 8969 gcells; vertical in the edge and closed channels 3718; wire length 1.41 m
signoff-scratch-1,0983db9,roc_slice,signoff,-0.0228,,-0.0016,0,0,4087.8,27198,signoff run on the scratch-final-1 slice in a checkout of 0983db9: FAIL; real misses ir (VDD 1.04% against 0.6% at the pending SRAM), slack (clock_stopped output -22.8 ps SS, tracker gate enable -14.6 ps SS, wake to busy hold -1.6 ps FF), electrical (14 ports meet logic unbuffered), record; 16 checks passed under stale pending rows (drc lvs antenna routing among them); 1681 s
back-cts-10,d23f203,roc_slice,cts,-0.1992,-1.1022,-0.3051,,,,,RTL of 469b3a5 with the port buffers and register-file straps of 666ace4 on 8 threads: mean register latency 471.6 ps SS; unit gate enables from input ports miss setup (hasnp_valid to the recall gate -301.7 ps before repair); hold repair stopped at 5325 buffers (RSZ-0060) with busy D at -305.1 ps; no database; unit gates taken out in eefea7f
checks-power-9,ccf6a20,roc_slice,final,,,,,,,27198,power-ratios on final.v and final.spef of scratch-final-1 (RTL of f528ffe; leakage recovered; no repair stage): full 3.354 mW quarter 39.8% idle 10.8% (limits 40% and 15%) PASS; leakage 0.281 to 0.331 mW; clock group 0.609 mW of 1.335 at quarter; same netlist on pin loads 2.822 mW 41.4% 12.8%; fault target caught
checks-ir-3,84e58b6,roc_slice,final,,,,,,,27198,ir-maps on the routed grid of scratch-final-1 with final.spef at 1.25x full load: VDD 1.770% VSS 1.627% (limit 0.75%) both at the pending SRAM's terminal (0.131 mW); worst standard cell 0.571% VDD 0.495% VSS; cells 3.308 mW SRAMs 4.765 mW; fault target caught
checks-scan-3,ccf6a20,roc_slice,final,,,,,,,27198,scan-shift on final.odb of scratch-final-1: one chain of 4423 flops shifts every compared bit after the clock tree and leakage recovery (304 s); fault target caught
checks-slvt-1,ccf6a20,roc_slice,final,,,,,,,27198,slvt-share on final.odb of scratch-final-1: 1728 of 27198 cells SLVT (6.4%); no SLVT flop or clock cell; flat 6.5% of 244175 with the placed top of flow-top-13 (no final top); fault target caught
checks-utilization-1,ccf6a20,roc_slice,final,,,,,,4087.8,27198,utilization: 52.5% at sizing on a floorplan of the same outline from an earlier build and 55.3% on final.odb of scratch-final-1; channels between slices 12.000 um and top cells 14.0% of the channel area on the placed top of flow-top-13; fault target caught
checks-clock-gating-2,ccf6a20,roc_top,final,,,,,,,39521,clock-gating on final.v of scratch-final-1 linked into the synthesized top of flow-top-13: 97.2% flat (slice 97.2% with 120 flops on the root gate alone; top 96.7%); root gate in all 8 slices once the escaped flat names were read; fault target caught
checks-power-10,ccf6a20,roc_top,synthesis,,,,,,,12666,power-ratios-top on the hierarchical synth.v of flow-top-13 without flattening (the divider's gate found in the flat link) and slices as the views of scratch-final-1: top cells full 2.714 mW quarter 54.2% idle 28.9% on pin loads; block with checks-power-9 29.546 mW quarter 41.1% idle 12.4% (limits 40% and 15%)
bench-top-4,6e4e6ac,roc_top,rtl,,,,,,,,make bench-top on 2 threads with the steps for the mutant survivors: 12 runs pass in 5.1 s of processor time (crossings 44032 cycles 1.70 s; gather 21278 cycles 1.39 s; bist 7502 cycles 0.27 s); 128.0 GB/s; hit latency 7 cycles; coverage 99.6% lines 98.7% branches
bench-slice-3,6e4e6ac,roc_slice,rtl,,,,,,,,make bench-slice on 2 threads: 12 runs pass in 5.6 s of processor time; 128.0 GB/s; hit latency 7 cycles; coverage 99.5% lines 98.4% branches
bench-mut-slice-3,6e4e6ac,roc_slice,rtl,,,,,,,,make mutants-slice on 2 threads: 29 of 30 (bar 26) and 19 of 20 (bar 14); 9 29 100 101 108 caught by the new steps; survivors 25 (pending entry 42 for 46 as highest free; not reached) and 96 (busy without the credit term; equivalent by argument); 465 s
bench-mut-top-3,6e4e6ac,roc_top,rtl,,,,,,,,make mutants-top on 2 threads: 29 of 30 (bar 26) and 19 of 20 (bar 14); 1 9 100 102 110 111 caught by the new steps; survivors 4 (tag address bit 0 at every functional access) and 90 (last created slot loaded every cycle); both equivalent by argument; 1435 s
checks-bist-rerun-1,6e4e6ac,roc_top,rtl,,,,,,,,make bist-rerun on 2 threads: FAIL; the second BIST run without a core reset and with IDLE_EN at its reset value reports done 12 cycles after bist_en with the first run's results (BIST_FAIL0 20820820 BIST_FAIL1 8208); the first run finds the planted stuck bit in all 8 pending-list SRAMs after 2563 cycles
flow-top-20,f97ac23,roc_top,detail_place,-0.0585,-0.2291,0.0175,,,,,edge channels 16.8 um west and east and 16.74 um north and south (die 517.152 x 323.040 um); worst the core reset to u_slice3 and u_slice7 rst_n; slice abstract of f528ffe; 3 threads
flow-top-20,f97ac23,roc_top,global_route,,,,9152,,,,congestion map; most overflow in the spine (snoop words of all eight slices drawn to the fenced merge) and the north end of the west channel; wire length 1.417 m
flow-top-21,f97ac23,roc_top,detail_place,-0.0314,-0.1264,0.0169,,,5012.4,26817,as flow-top-20 with only the snoop merge's output queue fenced and the registers east of the north-west corner; worst the router word to the idle control's wake[7]
flow-top-21,f97ac23,roc_top,global_route,,,,3638,,5012.4,26817,congestion map; M2 1391 M6 971 M4 678; spine cut at x 150 um 81 routed wires (was 100); rest at the spine's centre under the pass-through stages; wire length 1.392 m
flow-top-22,89d6c6e,roc_top,detail_place,-0.0676,-0.2914,0.0014,,,5034.6,27030,edge channels 21.6 um and 19.71 um (die 526.752 x 328.980 um); pass-through over 400 um in 40 slots; worst the core reset to u_slice3 rst_n
flow-top-22,89d6c6e,roc_top,global_route,,,,501,,5034.6,27030,congestion map; M2 255 M6 125 M4 102; mostly the spine at x 375 to 425 um where the snoop select pairs of the east columns meet; wire length 1.376 m
flow-top-23,4de92bf,roc_top,detail_place,,,,,,,,synthesis with the row-chained snoop merge; legalization after repair stopped with DPL-0017 on a home-agent port flop, because the port's fence beside its 160 um of pins had filled with repair buffers of the east channel that join it; no database
flow-top-24,4de92bf,roc_top,detail_place,-0.0971,-1.1648,0.0008,,,5034.6,27266,as flow-top-23 with the home-agent port's fence 200 um tall; worst the core reset to u_slice7 and u_slice3 rst_n (-97.1 and -89.4 ps) and to the register counters' gates
flow-top-24,4de92bf,roc_top,global_route,,,,105,,5034.6,27266,congestion map; M2 54 M6 23 M4 14; spine cuts 6 19 42 routed wires (were 82 50 65); remaining overflow at the spine between the third and fourth columns and the north-west corner; wire length 1.348 m
bench-top-5,00c846f,roc_top,rtl,,,,,,,,make bench on 3 threads (both levels) after the router targets and the core reset copies: top 12 runs pass in 3.7 s of processor time; 128.0 GB/s; hit latency 7 cycles; coverage 99.6% lines 98.7% branches; signoff --only lock design bench passes; the reset window starts one cycle later (fourth clk edge)
bench-slice-4,00c846f,roc_slice,rtl,,,,,,,,make bench on 3 threads: 12 runs pass in 3.3 s of processor time; 128.0 GB/s; hit latency 7 cycles; coverage 99.5% lines 98.4% branches
flow-top-14,00c846f,roc_top,detail_place,-0.0032,-0.0062,0.0176,,,5025.0,26537,router slice targets registered with the word and a core reset copy beside each slice and unit; router to wake[7] +41.7 ps (was -59.3); core reset to u_slice7 rst_n +432.7 ps (was -32.8); worst u_ha_port landing register to scan_out[9] and harsp_valid to u_slice0; bist same; shift +0.9543; slice views of f528ffe; 3 threads
flow-top-14,00c846f,roc_top,global_route,,,,30258,,5025.0,26537,congestion map; M6 15396 M2 4434 M4 3682 M3 2901 M7 1966 M5 1879; wire length 1.42 m
flow-top-15,00c846f,roc_top,detail_place,-0.2502,-0.6926,0.0173,,,5040.4,26630,netlist of flow-top-14 with the eight wake flops added to the west fence in uncommitted settings; the OA21 in front of each stayed in the spine so router to wake[3] went east and back (-250.2 ps); not adopted
flow-top-16,00c846f,roc_top,detail_place,-0.0030,-0.0049,0.0166,,,5031.1,26546,netlist of flow-top-14 with the whole u_idle_ctrl in the west fence in uncommitted settings; home-agent head_valid to wake[7] +3.8 ps and active_next to u_ha_port gate enables +20.1 ps take the long wire instead; not adopted
bench-mut-top-4,00c846f,roc_top,rtl,,,,,,,,make mutants-top on 3 threads after the router targets and the core reset copies: 27 of 30 (bar 26) and 16 of 20 (bar 14); survivors 1 4 9 and 100 102 110 111 (90 of bench-mut-top-2 now caught); 1178 s
bench-top-6,ed278cc,roc_top,rtl,,,,,,,,make bench-top on 3 threads with the registered credit flag: 12 runs pass in 3.8 s of processor time; 128.0 GB/s; hit latency 7 cycles; coverage 99.6% lines 98.7% branches
bench-slice-5,ed278cc,roc_slice,rtl,,,,,,,,make bench-slice on 3 threads: 12 runs pass in 3.3 s of processor time; 128.0 GB/s; hit latency 7 cycles; coverage 99.5% lines 98.4% branches
flow-top-17,ed278cc,roc_top,detail_place,-0.0073,-0.0120,0.0173,,,5039.1,26427,registered credit flag in the router; worst into a wake register +66.5 ps (read_pointer to wake[6]; +41.7 in flow-top-14); core reset copies to the slices at least +405.3 ps; worst u_ha_port landing register to scan_out[9] and hareq_ready to u_slice0 (-4.7); bist same; shift +0.9371; congestion not run; mutants not rerun
flow-top-25,6649c03,roc_top,cts,,,,,,,,first clock tree of the top on flow-top-24 with the routed slice views of scratch-final-1: legalization stopped with DPL-0036 on 33 router clock buffers (fixed in 492e976); the rerun built the tree but hold repair went to 4447 buffers with s_axil_rdata outputs at -1436 ps (axil_clk domain) and was stopped by hand; no database
bench-top-7,25f45ab,roc_top,rtl,,,,,,,,make bench on 2 threads (both levels) with the steps for slice survivors 13 and 25: top 12 runs pass in 5.1 s of processor time (gather 27280 cycles 1.56 s; bist 12781 cycles 0.56 s); 128.0 GB/s; hit latency 7 cycles; coverage 99.6% lines 98.7% branches
bench-slice-6,25f45ab,roc_slice,rtl,,,,,,,,make bench on 2 threads: 12 runs pass in 5.3 s of processor time; 128.0 GB/s; hit latency 7 cycles; coverage 99.5% lines 98.4% branches
bench-mut-slice-4,25f45ab,roc_slice,rtl,,,,,,,,make mutants-slice on 2 threads: 30 of 30 (bar 26) and 19 of 20 (bar 14); 13 (root gate test input stuck at 0) caught by bist in its test_mode pair; 25 (pending entry 42 for 46 as highest free) caught by gather in the new lists parked in freed words; survivor 96 (busy without the credit term; equivalent by argument); 440 s
flow-top-26,492e976,roc_top,detail_place,-0.0099,-0.0166,0.0006,,,5084.5,27406,RTL with the reset copies and the router's registered slice targets on the floorplan of flow-top-24; worst scan_in[7] to u_slice7 scan_in in func and bist (-9.9 ps) and the home-agent port's harsp_valid[4] to u_slice4 (-2.6 ps); shift +933.1 ps
flow-top-26,492e976,roc_top,global_route,,,,105,,5084.5,27406,congestion map; M2 68 M6 16 M4 15; spine cuts 19 14 41 routed wires; wire length 1.347 m
back-cts-11,666ace4,roc_slice,cts,-0.0199,-0.0199,0.0233,,,,,RTL of eefea7f (no unit gates) with port buffers and register-file straps on 8 threads in 539 s: 674 hold buffers; mean latency 342.7 ps SS and 187.8 ps FF; FF hold +7.8 ps
back-gr-7,666ace4,roc_slice,global_route,-0.0219,-0.0606,0.0191,0,,8608.5,29262,no overflow; worst cpl1_valid[1] to busy (-21.9 ps) and u_input done_id to a tracker gate enable (-18.8 ps); FF hold +7.6 ps; 186 s; design area includes the six SRAMs
back-route-8,666ace4,roc_slice,route,-0.0180,-0.0247,-0.0031,,0,,,detailed route on 8 threads in 6749 s with 0 violations after four passes (4950 1048 743 15 0); SS hold +20.0 ps; FF hold -3.1 ps
scratch-final-2,666ace4,roc_slice,final,-0.0176,-0.0234,-0.0032,0,,4108.8,,finish on a copy of back-route-8 in a scratch folder with leakage recovery and no repair stage: leakage 0.6263 to 0.2557 mW SS; mean latency 305.6 ps SS and 171.1 ps FF; GDS 54.1 MB in 11 s; views 59 to 65 s a corner
signoff-scratch-2,8ad5ee0,roc_slice,signoff,-0.0176,,-0.0032,0,0,4108.8,23897,signoff run on scratch-final-2 in a checkout of 8ad5ee0 on 6 threads in about 2100 s: FAIL; real misses slack (tracker gate enable -17.6 ps and clock_stopped output -11.6 ps at SS; wake to busy hold -3.2 ps at FF), electrical (scan_out unbuffered) and record; IR DRC LVS antenna gatesim equiv crossings clocks power and the rest pass (failing only on stale pending rows); power 22.475 mW
checks-power-11,8ad5ee0,roc_slice,final,,,,,,,,power-ratios-slice on scratch-final-2 with its SPEF: idle 11.3% and quarter 39.4% of full load (limits 15% and 40%); 1525 s
checks-ir-4,c91dc5c,roc_slice,final,,,,,,,,ir-maps-slice on scratch-final-2 with its SPEF and the sources at the top strap crossings: VDD 0.887% and VSS 0.617% at 1.25x full load (limit 0.75%); worst at the pending SRAM terminal (84.6 14.5 um) as before (1.770% in checks-ir-3); worst standard cell 0.560%
back-eco-3,666ace4,roc_slice,eco,,,,,,,,repair on back-route-8: 19 cells resized and 60 hold buffers, 1138 nets to reroute; the router stopped once on DRT-1231 at a scan enable pin and went on as the stage provides; its violations fell 8539 2250 1903 1208 1175 and then stayed at 1175 for 60 more passes; stopped by hand as not converging; no database
flow-top-27,292b4f0,roc_top,cts,,,,,,,,tree on flow-top-26 with the AXI divider's delay buffers taken out (63) and one chain buffer: AXI registers 743.4 ps against core 744.4 ps at SS; hold repair went to 6055 buffers and was stopped; with both corners loaded FF hold reads -413.5 ps (TNS -109.4 ns) against -169.5 ps (TNS -43.8 ns) with FF alone; top registers 780 to 965 ps at SS; no database
flow-top-28,73410a9,roc_top,detail_place,-0.0328,-0.0520,0.0024,,,,24825,top placed on the abstract of the frozen slice (flow-slice-8; die 528.480 x 330.060 um); synthesized 13023 cells; worst in func and bist the home-agent port's req_word_held[23] at the end of scan chain 9 to scan_out[9] (-32.8 ps over 430 ps of wire from mid-die to the port) then scan_in[7] to u_slice7 (-9.4 ps) and hareq_ready[4] (-5.5 ps); shift +951.9 ps
flow-top-28,73410a9,roc_top,global_route,,,,61,,,24825,congestion map; M6 18 M4 13 M2 8 M5 8 M3 7 M7 7; spine cuts 15 8 21 routed wires; wire length 1.318 m
eco-vt-1,73410a9,roc_slice,eco,0.0,0.0,-0.0031,,,,,repair stage with Vt swaps alone on a copy of the routed slice of scratch-final-2 (eefea7f): setup -18.0 ps to 0.0 ps at SS with 21 swaps and no wire changed; the 60 hold buffers at FF (-3.1 ps, 8 ps margin) then left 1013 nets to reroute, whose first pass stood at 1138 violations at 40% after 40 minutes on three threads and was stopped
bench-mut-slice-5,77cd098,roc_slice,rtl,,,,,,,,make mutants-slice on 2 threads (read from its report): 29 of 30 (bar 26) and 19 of 20 (bar 14); survivors 13 (root gate test input stuck at 0; the BIST pair in test mode no longer catches it once the BIST engine holds the root gate) and 110 (s2_snoop stuck at 1 in the error event; no parity error reachable from the ports); 96 set aside by rule; 439 s
bench-top-8,2b50b50,roc_top,rtl,,,,,,,,make bench on 2 threads (both levels) with the tag parity step in errors: top 12 runs pass in 4.7 s of processor time (errors 4278 cycles 0.07 s; bist 18474 cycles 0.52 s); 128.0 GB/s; hit latency 7 cycles; coverage 99.8% lines 98.9% branches with the parity branch reached
bench-slice-7,2b50b50,roc_slice,rtl,,,,,,,,make bench on 2 threads: 12 runs pass in 4.3 s of processor time; 128.0 GB/s; hit latency 7 cycles; coverage 99.8% lines 98.6% branches
bench-mut-slice-6,2b50b50,roc_slice,rtl,,,,,,,,make mutants-slice on 2 threads: 29 of 30 (bar 26) and 20 of 20 (bar 14); 110 caught by errors (command parked behind its list while the set fails parity: ERRORS rose by 8 and not 0); survivor 13; 96 set aside by rule; 398 s
bench-mut-top-5,2b50b50,roc_top,rtl,,,,,,,,make mutants-top on 2 threads: 30 of 30 (bar 26) and 20 of 20 (bar 14) with 6 more proved equivalent and replaced (90 among them); no survivor; 4 (tag address bit 0 at every functional access in slice 2) caught by errors because set 144 then reads word 145 without the planted fault; 1139 s
bench-top-9,271fb7b,roc_top,rtl,,,,,,,,make bench on 2 threads (both levels) with a core reset of one cycle in test mode at the end of bist: top 12 runs pass in 4.9 s of processor time (bist 18779 cycles 0.67 s; errors 4278 cycles 0.07 s); 128.0 GB/s; hit latency 7 cycles; coverage 99.8% lines 98.9% branches
bench-slice-8,271fb7b,roc_slice,rtl,,,,,,,,make bench on 2 threads: 12 runs pass in 5.1 s of processor time; 128.0 GB/s; hit latency 7 cycles; coverage 99.8% lines 98.6% branches
bench-mut-slice-7,271fb7b,roc_slice,rtl,,,,,,,,make mutants-slice on 2 threads: 30 of 30 (bar 26) and 20 of 20 (bar 14); 13 caught by bist (core reset of one cycle in test mode: STATUS 00ff0003 and lnk_active after 44 cycles) while the short-reset miss stands; 110 caught by errors; 96 proved equivalent this time; 344 s
checks-bist-rerun-2,76dd1da,roc_top,rtl,,,,,,,,make bist-rerun on 2 threads: PASS on the RTL of 671d1c0; both BIST runs without a core reset done after 2563 cycles with idle gating on and the results of the second clear
checks-short-reset-1,76dd1da,roc_top,rtl,,,,,,,,make short-reset on 2 threads: FAIL; a core reset whose synchronized copy is low for one edge leaves every slice with a stopped clock unreset: STATUS 00ffff03 and lnk_active 44 cycles after the reset (256 needed for the tag arrays); lines granted in regions the home agent took back
checks-short-reset-2,84b52b7,roc_top,rtl,,,,,,,,make short-reset passes with the top holding a one-cycle core reset for a second cycle; make bench-top 15 of 15 and make reset-xcheck pass on the same RTL
flow-top-29,70404e4,roc_top,detail_place,-0.0082,-0.0136,0.0219,,,,,scan ports at their chains' columns on the frozen slice outline (synthesized netlist of flow-top-28); worst in func and bist the home-agent port's rsp_error to the error counter u_regs/increment[22] (-8.2 ps, 14 levels) and hareq_ready[4] to u_slice4 (-3.6 ps); no scan path among the misses
flow-top-29,70404e4,roc_top,global_route,,,,57,,,,congestion map; M6 15 M4 12 M2 11 M3 8 M7 6 M5 5; spine cuts 20 9 28 routed wires
bench-mut-top-6,5d95d05,roc_top,rtl,,,,,,,,make mutants-top on 3 threads with the top's reset stretch (84b52b7): 30 of 30 over all modules and 20 of 20 in control logic (6 more proved equivalent and redrawn); 725 s
bench-mut-slice-8,5d95d05,roc_slice,rtl,,,,,,,,make mutants-slice on 3 threads with the top's reset stretch: 29 of 30 and 20 of 20; survivor 13 (root gate's test pin stuck at 0) as expected once a one-cycle reset is stretched, argued in runs/bench-mutants-survivors.rst section 8.2; 275 s
flow-slice-8,671d1c0,roc_slice,detail_place,0.0004,0.0,-0.0076,,,3667.4,23974,frozen RTL: BIST engine holds the root gate until it leaves DONE, tracker valid gate on the slot valids; outline fixed at 112.320 x 139.320 um from the synthesized cell area and the top's channels; func SS ideal clocks; cells and area at synthesis (scan twins)
back-cts-12,671d1c0,roc_slice,cts,-0.0692,,0.0079,,,,,clock_stopped chained to the mean arrival: wake needed 17 hold buffers and missed setup by 69.2 ps; 2720 hold buffers; stopped at global route
back-cts-13,53631d3,roc_slice,cts,-0.0386,-0.1360,0.0079,,,,,clock_stopped chained to half the mean (6 buffers, 197.2 ps against 388.1 ps); busy 12 buffers at 373.3 ps; 2720 hold buffers; worst hasnp_valid and cpl1_valid into busy and the recall gate; mean latency 389.3 ps SS and 205.1 ps FF
back-cts-14,53631d3,roc_slice,cts,,,,,,,,scratch tree with a buffer at the clock pin of registers and gates that late port paths reach: one gate qualified (u_recall/_4535_ to +25.3 ps), then hold repair stopped with EST-0104; not kept
back-gr-8,53631d3,roc_slice,global_route,-0.0557,-0.4649,0.0123,0,,,,setup margin 15 ps and hold margin 16 ps: 2013 hold buffers; worst cpl1_valid[0] to busy (-55.7 ps) and hasnp_valid into the recall engine (-41.4 ps), with 5% OCV on the input reference at 431.5 ps against capture at 348.5 ps
back-route-9,53631d3,roc_slice,route,-0.0271,-0.1844,-0.0036,,0,,,detailed route in 4795 s on ten threads to 0 violations; flow timing with both corners loaded; worst hasnp_valid to u_recall/_4533_/ENA
back-eco-4,53631d3,roc_slice,eco,,,,,,,,repair with 3 Vt swaps and 3 size-ups for setup and 10 hold buffers for the 8 ps margin: 243 nets to reroute, 1430 violations after the router's first pass; stopped
back-eco-5,caa57db,roc_slice,eco,,,,,,,,hold first by slower Vt (9 cells), buffers only without margin: none needed; 2 cells sized up by the last-gasp phase left 30 nets whose reroute stood at 801 violations at 80% of the first pass; stopped
back-eco-6,caa57db,roc_slice,eco,-0.0271,-0.1791,0.0027,,,,,setup by Vt swaps of the same footprint only, hold by slower Vt (9 cells); nothing to reroute; read with both corners; an FF-only session reads hold -20.5 ps at busy (cmd0_valid), whose chain of 12 BUFx4 arrives 219 ps at FF against a reference of 165.6 ps
final-slice-1,caa57db,roc_slice,final,-0.0162,-0.0695,-0.0205,,,,,leakage recovery and finish on back-eco-6; mean latency 343.5 ps SS and 183.0 ps FF; views 300.7 ps SS 216.2 TT 168.7 FF
ci-clean-1,fb00e3f,all,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: passed in 977 s (16 min 17 s) with make -j3 ci THREADS=4 while the slice's clock tree and global route ran on ten threads
flow-slice-9,fb00e3f,roc_slice,detail_place,,,,,,3667.4,23974,slice rebuilt from committed files on a new machine (frozen RTL of 53631d3): synthesis 23974 cells as flow-slice-8; stages on ten threads
back-cts-15,fb00e3f,roc_slice,cts,-0.0386,-0.1360,0.0079,,,,,the same figures as back-cts-13 (clock_stopped 6 buffers at 197.2 ps; mean latency 389.3 ps SS and 205.1 ps FF; registers 198.6 to 426.3 ps SS); 443 s on ten threads
back-gr-9,fb00e3f,roc_slice,global_route,-0.0557,-0.4649,0.0123,0,,,,the same figures as back-gr-8; 544 s on ten threads
flow-top-30,fb00e3f,roc_top,detail_place,-0.0396,-0.0946,0.0220,,,,,top synthesized afresh from the frozen RTL with the reset stretch and placed on the rebuilt slice's abstract: func and bist -39.6 ps (u_router entry_valid[0] to u_idle_ctrl/wake[6] over 17 levels) and -34.8 ps (u_router cpl_valid[14] to u_slice7 cpl0_valid[0]); shift +950.9 ps; within this stage's -50 ps
flow-top-30,fb00e3f,roc_top,global_route,,,,9142,,,,congestion map with 0.25 held back on M2 to M6 and 0.1 on M7: M6 3947 M3 2004 M5 1408 M7 1239 M4 281 M2 263; at the east and west ends of the spine and over the east edges of u_slice7 and u_slice3 and the west edge of u_slice4 (flow-top-29 had read 57 on the netlist of 73410a9)
scratch-top-cong-1,fb00e3f,roc_top,global_route,,,,1728,,,,congestion map of flow-top-30 with 0.10 held back on M2 to M6 and 0.05 on M7: east end of the spine and the north half of the east channel (x 480 to 528 um, y 150 to 240 um) and the east edge of u_slice7
scratch-top-cong-2,fb00e3f,roc_top,global_route,,,,3410,,,,congestion map of flow-top-30 with 0.15 held back on M2 to M6 and 0.05 on M7
scratch-top-cts-1,50f657a,roc_top,cts,-0.2547,-21.3449,-0.4276,,,,,tree on flow-top-30 with slice views written from the slice's tree database (scratch, placement parasitics; mean latency 340.0 ps SS): both corners loaded, setup repair to -254.7 ps SS; top registers 778.0 to 1024.9 ps SS; AXI inputs -427.6 ps hold at SS against axil_clk_out at 618.3 ps; FF-only hold session: -173.5 ps (TNS -66.6 ns) to -165.6 ps after 3317 buffers, stopped at 10% (RSZ-0060)
scratch-top-cts-2,50f657a,roc_top,cts,,,,,,,,tree of scratch-top-cts-1 built three times, as it was, with -balance_levels (obsolete in this release, CTS-0132) and with clusters of 12 within 40 um: the same register spread (834.1 to 1024.8 ps SS before repair) each time; the late registers sit on leaf nets that the tree's long-wire repair drove with SLVT BUFx16f buffers across far sinks
scratch-top-cts-3,50f657a,roc_top,cts,-0.2001,-14.8399,-0.2440,,,,,tree on flow-top-30 with the slow corner alone: AXI registers read 1047.7 ps against core 897.4 ps (896.3 ps with both corners loaded); divider gate clock moved up 3 buffers (932.1 ps); 39 chain buffers ahead of 85 gates' clock pins, worst gate 21.6 ps short of the mean; setup repair to -200.1 ps SS; FF-only hold -205.5 ps (TNS -82.0 ns) to -189.3 ps (TNS -25.2 ns) with 3322 buffers at the 10% bound, most on scan inputs and the pass-through and link inputs
scratch-top-gr-1,50f657a,roc_top,global_route,,,,,,,,global route of scratch-top-cts-1 with 0.25 held back: the router's extra iterations took about two minutes each and it was stopped at 5 of 50
scratch-top-gr-2,50f657a,roc_top,global_route,,,,,,,,global route of scratch-top-cts-3 with 0.10 held back and ten extra iterations allowed to end with overflow: stopped after about 10 minutes, since the router took clock nets off the tree builder's wider rule one at a time (GRT-0273), each time starting the ten iterations again; 216 nets carry that rule
scratch-top-gr-3,b97a5b3,roc_top,global_route,,,,2743,,,,global route of scratch-top-cts-3 with the clock nets back on the default rule: 14.5 minutes to end with 2743 gcells of overflow after ten extra iterations; repair_design after it then ran for over 20 minutes on one thread without reporting its first tenth of 32483 nets and was stopped
back-route-10,fb00e3f,roc_slice,route,-0.0271,-0.1844,-0.0036,,0,,,detailed route in 5765 s on ten threads to 0 violations, beside the top's scratch studies; flow timing as back-route-9
back-eco-8,fb00e3f,roc_slice,eco,-0.0271,-0.1844,-0.0036,,,,,repair stage without changes (reports only); read with both corners loaded
final-slice-2,fb00e3f,roc_slice,final,-0.0277,-0.1935,-0.0006,,,,,leakage recovery (574 s at SS, then FF report) and finish on back-eco-8: mean latency 346.2 ps SS and 184.8 ps FF; registers 187.9 to 378.8 ps SS; views 303.5 ps SS 218.3 ps TT 170.5 ps FF
signoff-slice-1,14dcb6a,roc_slice,signoff,,,,,,,,whole sign-off run on the frozen slice with the repair stage's database swaps for hold (build of the previous machine): 17 nets open at the swapped cells, so LVS, routing and parasitics failed; stopped once its reports were read
signoff-slice-2,14dcb6a,roc_slice,signoff,-0.0215,,-0.0161,,,,,whole sign-off run with the timer's Vt repair after the incremental global router: 6 nets open at the three swapped cells; setup SS -21.5 ps (hasnp_valid to u_recall/_4533_/ENA, 19 endpoints, TNS -137.6 ps), hold FF -16.1 ps and TT -11.1 ps (cmd0_valid to busy)
signoff-slice-3,f99e4bd,roc_slice,signoff,-0.0249,-0.1581,-0.0011,,0,4259.8,23968,signoff run signoff/roc_slice.toml -j 7 --record on final-slice-2 (1406 s): OPEN, 26 checks pass, slack open: setup func and bist SS -24.9 ps (hasnp_valid to u_recall/_4533_/ENA, 12 of 9509 endpoints, 158.1 ps in all), hold func shift bist FF -1.1 ps (harsp_valid to busy, 1 endpoint); power 22.443 mW; figures in runs/signoff.csv
checks-scan-4,6d25715,roc_slice,final,,,,,,,,scan-shift-slice on final.odb of final-slice-2: one chain of 4423 flops shifts the pattern through (0 wrong bits), 320 s
back-top-cts-1,f99e4bd,roc_top,cts,-0.1908,-4.3209,0.0158,,,,,tree with the slow corner alone on flow-top-30 and the views of final-slice-2: 214 clock nets back on the default rule; 54 delay buffers taken out; divider gate moved up 3 buffers (AXI registers 887.9 ps against core 843.6 ps); 27 chain buffers ahead of 85 gates (worst 22.7 ps short); forwarded clock 929.7 ps; setup repair to -190.8 ps SS (TNS -4.32 ns); registers 774.1 to 980.8 ps SS; FF-only hold -165.2 ps (TNS -24.1 ns) to +15.8 ps with 5091 buffers; 664 s and 111 s on six threads
back-top-gr-1,f99e4bd,roc_top,global_route,-0.6183,-50.0826,-0.0617,2528,,,,ended with 2528 gcells of overflow after ten extra iterations (12.9 min), no repairs after it; worst SS u_ha_port harsp_valid[0] to u_slice0 (-618.3 ps) through a long-wire buffer chain whose first routed segment takes 670.5 ps, then head_valid through seven hold buffers to u_idle_ctrl wake[0] (-424.4 ps); SS hold -61.7 ps
back-top-route-1,f99e4bd,roc_top,route,,,,,,,,detailed route of back-top-gr-1 on thirteen threads stopped in pin access with DRT-0073: no access point for bist_done of u_slice0 and u_slice4 (the west column), while the same pin of the six other slices had one; no routed database
scratch-top-pa-1,09a7674,roc_top,route,,,,,,,,pin access alone on back-top-gr-1: the same two DRT-0073 errors with default options, with via-in-pin on M4 to M6 or on M5, with at least one access point, with routing layers M2 to M6, M2 to M5 or M4 to M7, with the top's M7 to M9 grid taken out, with the pins taken off their nets, and with every standard cell within 3 um of the two pins moved away; with u_slice0 and u_slice4 moved 32 or 36 nm east, u_slice1 and u_slice5 failed as well
checks-power-12,d4b86e1,roc_slice,final,,,,,,,,power-ratios-slice on final-slice-2 with its SPEF: idle 10.0% and quarter 38.6% of full load (limits 15% and 40%); 1130 s
checks-ir-5,d4b86e1,roc_slice,final,,,,,,,,ir-maps-slice on final-slice-2 with its SPEF at 1.25x full load, fed at the top strap crossings: VDD 0.861% (limit 0.75%) at the pending register file's terminal (u_pending_array/u_macro), worst standard cell 0.538% (VDD) and 0.471% (VSS); 161 s
checks-slvt-2,d4b86e1,roc_slice,final,,,,,,,29428,slvt-share on final-slice-2: 1140 of 29428 cells SLVT (3.9%), no SLVT flop or clock cell; FAIL as a whole, since the top has no final database
checks-utilization-2,d4b86e1,roc_slice,final,,,,,,4259.8,,utilization: slice 52.2% on its floorplan (3667.4 um2 of cells, 52.5 um2 of taps, 4447.5 um2 of macros in 15648.4 um2) and 56.0% on final.odb of final-slice-2; FAIL as a whole, since the top has no final database
ci-clean-2,d4b86e1,all,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: passed (exit 0) in 983 s (16 min 23 s) with make -j3 ci THREADS=4, beside the top's pin-access runs
checks-sram-2,d4b86e1,roc_top,rtl,,,,,,,,make sram-enables on the frozen RTL: 0 SRAM enables in idle cycles, at most one presence read per lookup in 3 runs, 0 accesses in the idle window
flow-slice-9,d39660a,roc_slice,detail_place,0.0077,0.0,0.0121,,,,,timing after placement per mode at SS on the placed rebuild (make timing.done): func and bist +7.7 ps, shift +6704.4 ps, hold func +12.1 ps
ci-clean-3,1c733a7,all,ci,,,,,,,,.ci/run on a clean clone with an empty HOME after the clock-buffer refactor: passed (exit 0) in 1130 s (18 min 50 s) with make -j3 ci THREADS=4, beside scratch clock-tree reruns
scratch-top-pa-2,1c733a7,roc_top,route,,,,,,,,pin access alone on eight slices placed from an abstract as in the top (scripts/slice_pin_access.tcl): the abstract of back-top-gr-1 fails with DRT-0073 on bist_done of u_slice0 and u_slice4; obstructions ended at the outline: clk of u_slice0 and u_slice4 fails; clk also on its M5 track inside the outline, or kept and given a second shape on its wire's track at 56.22 um: passes; west column moved 36 54 or 64 nm east: failures move between bist_done and clk and between the first two columns
scratch-top-pa-3,1c733a7,roc_top,route,,,,,,,,pin access alone on the top database of back-top-gr-1 written as DEF and read with the abstract whose obstructions end at the outline: clk of u_slice0 and u_slice4 fails (DRT-0073); with clk also given its second shape on the M5 track at 56.22 um: passes
back-eco-9,8f598b3,roc_slice,eco,-0.0271,-0.1841,-0.0036,,,,,ECO stage on back-route-10: clk ended at the outline (56.148 139.224 56.172 139.320) and given a second shape on its wire's M5 track (56.208 139.236 56.232 139.320); no routing; extracted figures with both corners loaded
