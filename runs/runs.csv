run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
jvu_channel_01_scan_swap,jvu_channel,scan,-629.0,-368227.8,15.2,,,4746,b0887bc+flow,scan stage before reading the constraints again: buffer-entry exceptions lost with the replaced flops
jvu_channel_03_place,jvu_channel,place,107.8,0,13.1,,,4330,d7707a4+flow,ideal clocks; FP_LANES 2 and the reset synchronizer's clear straight from ch_rst_n
jvu_channel_03_scan,jvu_channel,scan,82.0,0,15.3,,,4748,d7707a4+flow,two chains of 2534 and 2536 flops with one DLLx1 lockup each; ideal clocks
jvu_channel_03_cts,jvu_channel,cts,48.9,0,9.6,,,5106,d7707a4+flow,2544 hold buffers; core_clk insertion up to 342 ps and 103 ps derated skew at SS
jvu_channel_03_global_route,jvu_channel,global_route,12.6,0,8.0,0,,5116,d7707a4+flow,after repair on global-route parasitics; 2.0 ps before it
jvu_channel_04_route_fill,jvu_channel,route,,,,0,0,5116,d7707a4+flow,detailed route clean after 35 min; filler placement stopped (DPL-0050 no SLVT fill) and the routed database was lost
jvu_channel_05_route,jvu_channel,route,12.6,0,8.0,0,0,5116,d7707a4+flow,estimated slack after detailed route; 135765 fill cells of each flavour
jvu_channel_05_final,jvu_channel,final,36.8,0,4.1,0,0,5116,d7707a4+flow,extracted; setup at SS; hold at FF (core_clk 4.1 and ch_clk 6.1 ps); 37066 cells; SLVT 18.5%
signoff-channel-b,jvu_channel,signoff,36.8,0,-27.1,0,0,5079,8ef89af,whole sign-off run: FAIL on rtl (393 registers) and shift hold; drc and lvs pass
jvu_channel_06_final,jvu_channel,final,20.2,0,8.0,0,0,5167,8ef89af,shift-mode hold session of 767 buffers at the clock tree; sign-off: shift hold -24.8 ps at SS and 36 slew pins over; 37771 cells; SLVT 18.2%
jvu_channel_07_route,jvu_channel,route,11.7,0,12.0,0,0,5083,1f75580,memories mapped one word a flop group; core sized at 49%; shift hold session after global route with scan_en held (gated registers untimed)
signoff-channel-d,jvu_channel,signoff,22.7,0,-29.3,0,0,5045,1f75580,whole run: rtl and slew now pass (stale pending rows); shift hold -29.3 ps at the bank read inputs; drc and lvs pass
jvu_channel_09_final,jvu_channel,final,22.7,0,7.1,0,0,5138,25ba65c,shift sessions time the gated registers (2071 shift hold buffers at the tree); 38604 cells placed; utilization 53.8%
signoff-channel-e,jvu_channel,signoff,14.1,0,2.4,0,0,5138,25ba65c,whole run from a clean checkout in make signoff: SIGNOFF PASS; shift hold +2.4 ps at FF; mutants 93.3% and 85.0% (control)
signoff-channel-f,jvu_channel,signoff,14.1,0,2.4,0,0,5138,25ba65c,whole run inside make signoff from a clean checkout of main at 0120314: SIGNOFF PASS; mutants 93.3% and 95.0% (control)
jvu_top_04_final,jvu_top,final,31.3,0,13.5,0,0,55120,6b841ff,routed on the partition's final views; 26926 cells; 0 router violations after a 38 min route stage
signoff-top-a,jvu_top,signoff,31.3,0,3.9,0,0,3371,6b841ff,whole run inside make signoff from a clean checkout of main at 0120314: SIGNOFF FAIL on ir alone (2.31% VDD with one bump column left out of the sources); 28 checks pass with drc and lvs
signoff-top-ir,jvu_top,signoff,,,,,,,,the IR check alone on the same layout with every bump column as a source: 2.03% VDD and 2.10% VSS against 2%
signoff-top-ir2,jvu_top,signoff,,,,,,,,the IR check alone on the signoff-top-a layout with the new lock (macros at their Liberty power alone): VDD passes; 2.036% VSS at u_channel1 against 2%
jvu_channel_10_cts,jvu_channel,cts,,,,,,5213,47f2e6e,clock gates re-hung by subtree delay (4 moves); core_clk skew at the estimate 75.5 to 29.7 ps SS; 2638 functional and 1544 shift hold buffers; PHY inputs timed from the pin
jvu_channel_10_final,jvu_channel,final,32.1,0,9.3,0,0,5220,caca629,core_clk skew 31.8 ps SS and 25.2 ps FF (midpoint); 264 hold buffers swapped to RVT after extraction; utilization 54.3%
signoff-ch-g,jvu_channel,signoff,32.1,0,-0.4,0,0,5220,3b23778,whole run outside make signoff before the hold swaps: FAIL on hold/shift/FF -0.36 ps at u_dropped_sync alone
signoff-ch-h,jvu_channel,signoff,32.1,0,0.2,0,0,5220,caca629,whole run outside make signoff: SIGNOFF PASS; mutants 96.7% and 100% (control); IR 0.18%
signoff-channel-i,jvu_channel,signoff,32.1,0,0.2,0,0,5220,34fc92e,whole run inside make signoff from a clean checkout of main at 34fc92e: SIGNOFF PASS; hold +0.17 ps shift FF; mutants 96.7% and 100% (control); IR 0.18% VDD
skew-bench-c,jvu_top,bench,,,,,,,fa37136,skewed-clock case on the RTL and on the routed netlists (earlier top layout of signoff-top-a with the partition of signoff-channel-i): 10.53 cycles pin to bank in both views, 3795 rows aligned, no overflow; runs/skew_bench_c.txt
signoff-channel-j,jvu_channel,signoff,32.1,0,0.2,0,0,5220,e1ea02c,whole run inside a second make signoff from a clean checkout at e1ea02c (same partition layout): SIGNOFF PASS with the same figures; that make signoff's top run was stopped in its routing stage
signoff-top-t1,jvu_top,signoff,31.3,0,-3.2,,,,ab8e2ab,timing alone on the signoff-top-a layout with the joined partition views: shift hold -3.2 ps on 8 core-side endpoints (was -290 ps on 712 PHY outputs); constrained fails on register clock pins without a clock
signoff-top-t2,jvu_top,signoff,31.3,0,-3.2,,,,8c5e5a6,as signoff-top-t1 with constraints/jvu_top_joined_views.sdc: constrained passes
signoff-top-b,jvu_top,signoff,43.5,0,4.7,0,0,3232,852861a+ab8e2ab,first whole run on the current layouts (flow at d6f85dd with the joined views): SIGNOFF FAIL on electrical (two slews 350 and 329 ps), ir (VDD 2.019%), clocks (ring lockup clock slew 64.7 ps at TT) and record; flat hold -29.2 ps func and -62.4 ps shift at FF (runs/jvu_top_06)
signoff-channel-k,jvu_channel,signoff,32.1,0,0.2,0,0,5182,cc53a43,whole run inside make signoff from a clean checkout at cc53a43 (same partition layout; bench with the C2 C4 C5 cases in the resets run): SIGNOFF PASS
signoff-top-c,jvu_top,signoff,34.8,0,-1.5,0,0,3231,cc53a43,whole run inside make signoff at cc53a43 (eco_slew; M8 at a quarter of the bump pitch; ring lockup by the ring flops): SIGNOFF FAIL on slack alone (shift hold -1.5 ps u_channel2/scan_out[0] to scan_lockup_4_partition); IR 1.110%; flat hold -32.7 ps func and -64.3 ps shift at FF
signoff-channel-l,jvu_channel,signoff,32.1,0,0.2,0,0,5182,02711f6,whole run inside make signoff from a clean checkout at 02711f6 (same partition layout): SIGNOFF PASS; coverage 99.1/99.0; mutants 96.7% and 100% (control); IR 0.18%
signoff-top-d,jvu_top,signoff,30.2,0,6.5,0,0,3441,02711f6,whole run inside make signoff at 02711f6 (hold views in the top's hold repair): SIGNOFF FAIL on electrical alone (hold6799/Y 325.9 ps against 320 at SS); hold +9.1 func +6.5 shift at FF; IR 1.111%; flat func met; flat shift hold +4.1 SS and -7.0 FF (instruction input ports); runs/jvu_top_06
skew-bench-d,jvu_top,bench,,,,,,,02711f6,skewed-clock case on the RTL and on the routed netlists of signoff-top-d and signoff-channel-l: 10.53 cycles pin to bank in both views, 3795 rows aligned, no overflow; runs/skew_bench_d.txt
signoff-channel-m,jvu_channel,signoff,30.1,0,1.0,0,0,5182,445b039,whole run inside make signoff at 445b039 (partition final with 766 hold swaps at a 6 ps margin): SIGNOFF PASS; utilization 54.26%; runs/jvu_top_07
release-channel-a,jvu_channel,release,30.1,0,1.0,0,0,5182,445b039,signoff run --release on the partition at 445b039: SIGNOFF PASS
jvu_top_07_first_final,jvu_top,final,-30.9,-41.8,9.8,0,0,,3cc2cb6+flow,top from its floorplan on the new partition views; 2258 shift hold buffers; setup -55.8 ps on the routed estimate; slew 345.1 ps at hold6937; runs/jvu_top_07
signoff-top-e,jvu_top,signoff,11.1,0,9.8,0,0,3467,445b039,whole run inside make signoff at 445b039 (setup swaps and slew buffers by ECO in the final stage): SIGNOFF FAIL on clocks alone (4 register clock pins up to 71.45 ps against 60 at TT); runs/jvu_top_07
signoff-channel-n,jvu_channel,signoff,30.1,0,1.0,0,0,5182,f7c387f,whole run inside make signoff at f7c387f (same partition layout as signoff-channel-m): SIGNOFF PASS
skew-bench-f,jvu_top,bench,,,,,,,f7c387f,skewed-clock case on the RTL and on the routed netlists of signoff-top-f and signoff-channel-n: 10.53 cycles pin to bank in both views, 3795 rows aligned, no overflow; runs/skew_bench_f.txt
signoff-top-f,jvu_top,signoff,10.8,0,9.8,0,0,3467,f7c387f,whole run inside make signoff at f7c387f (ECO clock buffers on two leaf nets): SIGNOFF PASS; clock slew 30.8 ps; project checks all pass but partition utilization 54.3%; runs/jvu_top_07
signoff-channel-o,jvu_channel,signoff,30.1,0,1.0,0,0,5182,081c144,whole run inside make signoff at the release 1.0 commit (f7c387f layouts): SIGNOFF PASS; utilization 54.3% open; runs/release_1_0
signoff-top-g,jvu_top,signoff,10.8,0,9.8,0,0,3467,081c144,whole run inside make signoff at the release 1.0 commit: SIGNOFF PASS; project checks all pass but partition utilization; runs/release_1_0
release-channel-b,jvu_channel,release,30.1,0,1.0,0,0,5182,081c144,signoff run --release on the partition after make signoff: SIGNOFF PASS (28 passed); runs/release_1_0
release-top-a,jvu_top,release,10.8,0,9.8,0,0,3467,081c144,signoff run --release on the top after make signoff: SIGNOFF PASS (30 passed); runs/release_1_0
jvu_channel_11_rvt_hold,jvu_channel,route,-53.2,-2730.2,12.0,0,0,5185,081c144+flow,trial from synthesis with RVT delay cells in every hold repair (and the drain-status RTL change): 53.9% utilization but functional setup -53.2 ps and max_delay -56.1 ps on the routed estimate; stopped; runs/jvu_channel_11
jvu_channel_11_scan_size,jvu_channel,final,29.0,0,7.7,0,0,5126,3f74549,scan hold buffers resized by ECO routing in the final stage: 53.28% utilization; sign-off slack check alone failed shift hold at FF by 0.38 ps; backed out in 718cada; runs/jvu_channel_11
jvu_top_08_route,jvu_top,route,0.8,0,20.1,0,,,280eec7,top laid out again on the resized partition's views: routed estimate before the final swaps (release layout -55.8 ps); runs/jvu_channel_12
signoff-channel-p,jvu_channel,signoff,29.0,0,4.5,0,0,5087,280eec7,whole run inside make signoff from a clean clone with the scan hold buffers resized: SIGNOFF PASS; utilization 53.28%; runs/jvu_channel_12
signoff-top-h,jvu_top,signoff,33.9,0,0.3,0,0,3459,280eec7,whole run inside make signoff on the resized partition: SIGNOFF PASS; every project check passes; runs/jvu_channel_12
signoff-channel-trial-c4,jvu_channel,signoff,42.6,0,6.5,0,0,5121,280eec7+trial,trial build with the drain status RTL change and bench changes: SIGNOFF FAIL on the die area goal (10081 um2 against 10052) since the floorplan sized the core from 66 more cells; stopped; runs/jvu_channel_13
release-channel-c,jvu_channel,release,29.0,0,4.5,0,0,5087,c97165f,signoff run --release on the partition of the resized-partition run: SIGNOFF PASS (28 passed); runs/release_1_1
release-top-b,jvu_top,release,33.9,0,0.3,0,0,3459,c97165f,signoff run --release on the top: SIGNOFF PASS (30 passed); runs/release_1_1
jvu_channel_14_release_1_2_final,jvu_channel,final,28.6,0,5.5,0,0,5116,99525b0,release 1.2 RTL laid out from synthesis on the frozen outline: flow's final stage (setup and shift hold after the swaps); runs/jvu_top_08
signoff-channel-q,jvu_channel,signoff,28.6,0,6.3,0,0,5078,99525b0,signoff run --record in a clean clone: SIGNOFF PASS (27 passed); runs/jvu_top_08
jvu_top_08_first_final,jvu_top,final,11.1,0,15.3,0,0,55124,0f63d8c,release 1.2 top before the flat hold ECO: flat shift hold at FF -4.5 ps at u_regfile/u_sram_c2_b1_h1/u_ram/wd_in[48]; runs/jvu_top_08
jvu_top_08_eco_final,jvu_top,final,10.6,0,15.3,0,0,55125,76381e9,delay cells at two macro write-data pins by ECO routing: flat shift hold at FF +6.0 ps; runs/jvu_top_08
signoff-top-i,jvu_top,signoff,10.6,0,11.7,0,0,3375,76381e9,signoff run --record in a clean clone after the flat hold ECO: SIGNOFF PASS (29 passed); runs/jvu_top_08
jvu_channel_15_release_1_3_final,jvu_channel,final,18.7,0,6.1,0,0,5096,8941c07,release 1.3 RTL (receive buffer handshake) laid out from synthesis: flow's final stage (setup and shift hold after the swaps); runs/jvu_top_09
signoff-channel-r-first,jvu_channel,signoff,18.7,0,6.2,0,0,5058,3257498,signoff run --record: SIGNOFF FAIL (26 passed); crossings: pointer synchronizers' clears not under gated_by; runs/jvu_top_09
signoff-channel-r,jvu_channel,signoff,18.7,0,6.2,0,0,5058,cf853aa,signoff run --record with the clears under gated_by: SIGNOFF PASS (27 passed); runs/jvu_top_09
jvu_top_09_final,jvu_top,final,28.2,0,11.3,0,0,55138,8941c07,release 1.3 top from its floorplan on the new partition views: flow's final stage with the two delay cells; runs/jvu_top_09
signoff-top-j-first,jvu_top,signoff,27.5,0,13.3,0,0,3388,cf853aa,signoff run --record started while the partition's run was still writing its report: SIGNOFF FAIL (28 passed); levels; runs/jvu_top_09
signoff-top-j,jvu_top,signoff,27.5,0,13.3,0,0,3388,cf853aa,signoff run --record after the partition's run had passed: SIGNOFF PASS (29 passed); runs/jvu_top_09
