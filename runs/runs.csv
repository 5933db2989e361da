run,date,level,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
slice-place-m0,2026-12-20,rtr_slice,global placement,-0.0163,-0.1207,,,,,3e1581e,repair with no setup margin; -32.9 ps on global routes
slice-place-m20,2026-12-20,rtr_slice,global placement,-0.0057,-0.0124,0.015,12 edges,,4507,3e1581e,repair toward 20 ps margin; -21.3 ps on global routes; 59% utilization
top-place-band48,2026-12-20,wivenhoe_rtr,global placement,0.0,0.0,,61282 edges,,,5450d1b,band 48.6 um tall: 14% of the die over capacity; -311.9 ps on global routes
top-place-band58,2026-12-20,wivenhoe_rtr,global placement,-0.0027,-0.0027,,18517 edges,,38955,87d16e3,band 58.3 um tall; -90.3 ps on global routes (tag response and free paths across the band)
top-place-d45,2026-12-20,wivenhoe_rtr,global placement,0.0,0.0,,29 edges,,39835,ed867d1,density 0.45 and 24 um between inner and outer banks; 29 to 80 edges over three seeds against 744 at 0.60 and 16 um
top-route-pins,2026-12-20,wivenhoe_rtr,detailed route,-0.0246,-0.0884,0.0109,95 edges,4300,40251,ed867d1,first route (stage scripts not yet committed); 0.072 and 0.096 um edge pins broke the width tables; rst_n to the slices short
top-route-abstract2,2026-12-20,wivenhoe_rtr,detailed route,-0.0655,-0.2372,0.0036,90 edges,1397,40190,86352ca,second slice abstract asks 147 ps of reset setup; rst_n to the slices 65.5 ps short
top-route-reset-trunk,2026-12-20,wivenhoe_rtr,detailed route,0.0078,0.0,0.0090,114 edges,1393,40209,330eabf,reset over its own trunk; 1392 Rect Only markers at the slice's 0.072 and 0.096 um pins; edges over the 0.25 adjustment only (routability check passes)
slice-cts-route-1,2026-12-20,rtr_slice,detailed route,0.0124,0.0,0.0082,0 edges,0,3743,778951c,sign-off slack and layout checks only; the tree went from -44.8 to +3.3 ps (own SRAM clock buffers; SLVT gates moved beside their enables; scan flops resizable); area is sign-off's cell area
slice-final-1,2026-12-20,rtr_slice,sign-off,0.0137,0.0,0.0088,0 edges,0,3729.5,c5a8646,FAIL: scan_en tree slew 380 ps over 320 (hidden by case analysis); IR 0.99% at the ID table; bench and gatesim failing on the RTL
slice-final-2,2026-12-20,rtr_slice,sign-off,0.0113,0.0,0.0071,0 edges,0,3739.4,189c72d,own M5 straps over the SRAMs and 0.15 route adjustment on M4-M6; IR 0.64% at the address table's clock buffer; bench and gatesim as before
slice-final-3,2026-12-20,rtr_slice,sign-off,0.0113,0.0,0.0074,0 edges,0,3734.4,01405de,SRAM clock buffers beside a strap; IR 0.42%; every layout and timing check passes; bench and gatesim failing on the RTL
slice-final-4,2026-12-20,rtr_slice,sign-off,0.0115,0.0,0.0081,0 edges,0,3736.9,5ceff7f,SIGNOFF PASS; edge pins 0.12 (M4) and 0.16 um (M6) so the router leaves no marker; bench passes on the testbench of b8c465c with uncommitted sensor and testbench edits
top-route-2,2026-12-20,wivenhoe_rtr,detailed route,0.0234,0.0,0.0030,87 edges,1408,40115,f9c96de,slice-final-4 abstract (0.12/0.16 um edge pins); 1408 Rect Only markers remain at the slice pins (RECTONLY T joins); bank pin strips clear the bank markers; no electrical repair on global routes (it had cost setup to -69 ps); route hold margin 15 ps
top-final-1,2026-12-20,wivenhoe_rtr,sign-off,0.0222,0.0,0.0054,87 edges,3574,5355.1,3f451b5,SIGNOFF OPEN after FAIL: routing and drc at the slice edge pins (RECTONLY joins); IR 4.63% VDD and 3.68% VSS against 1.5%; throughput goal 1099 against 1100; mutants 19 and 23 of 30; recorded; area is sign-off cell area
top-place-grid,2026-12-20,wivenhoe_rtr,global placement,0.0,0.0,,103 edges,,39893,1f05b53,new power grid; sign-off style IR on placement VDD 0.79% VSS 0.73% VDDA 0.47%; -53.3 ps on global routes (record top-power-grid)
slice-pins,2026-12-20,rtr_slice,abstract,0.0057,0.0,0.0056,0 edges,0,4822,f5bfa50,route-stage figures (flow extraction; area is route design area); west and east pins all on M4 at 0.024 um on every sixth track; no router marker; sign-off --only slack +8.8/+5.1 ps and --only electrical pass
top-route-pins,2026-12-20,wivenhoe_rtr,detailed route,0.0200,0.0,-0.0020,119 edges,0,40095,ca66d73,slice-pins abstract; north_y 129.036 puts the mirrored pins on M4 tracks; 0 router markers (1408 before) and 0 Rect Only in sign-off --only routing; FF hold -2.0 ps scan_in[31] to slice 3; built on the earlier netlist and grid (record slice-pins)
slice-route-5,2026-12-20,rtr_slice,abstract,0.0057,0.0,0.0056,1 edge,0,4822,0a9c15e,integration build of the slice with M4 edge pins; flow extraction; 1 min 45 s from floorplan to abstract at 8 threads
top-route-3,2026-12-20,wivenhoe_rtr,detailed route,0.0314,0.0,0.0044,116 edges,0,40138,0a9c15e,integration build: shared slot-B read RTL (b3f1a69); new power grid with stacks over the ID tables; slice-route-5 abstract; 0 router markers; flow extraction; 2 min 52 s floorplan to merged GDS
slice-final-5,2026-12-20,rtr_slice,sign-off,0.0088,0.0,0.0051,1 edge,0,3733.0,a810ef8,SIGNOFF PASS; M4 edge pins; 144 feed points a net from the new block grid; IR 0.45% VDD 0.41% VSS; coverage lines 94.9% branches 96.0%; mutants 27 of 30 and 18 of 20
top-final-2,2026-12-20,wivenhoe_rtr,sign-off,0.0234,0.0,0.0078,116 edges,0,5378.4,a810ef8,SIGNOFF PASS; IR 1.21% VDD 1.17% VSS 0.47% VDDA; 0 routing and drc markers (112 of 560 drc windows); throughput 1100 (1099.6); mutants 27 of 30 and 17 of 20; area is sign-off cell area
own-checks-2,2026-12-20,both,own checks,0.0138,0.0,0.0052,,,,a810ef8,all pass: flat timing, port skew 17.4 ps, IR sum 1.254% VDD 1.166% VSS, SLVT 12.6%, sensor checks
top-drc-seed2,2026-12-21,wivenhoe_rtr,sign-off drc only,,,,,0,,a810ef8,drc check alone on the top-final-2 GDS with --seed 2: pass (112 other drawn windows)
top-drc-seed3,2026-12-21,wivenhoe_rtr,sign-off drc only,,,,,0,,a810ef8,as top-drc-seed2 with --seed 3: pass
top-drc-seed4,2026-12-21,wivenhoe_rtr,sign-off drc only,,,,,0,,a810ef8,as top-drc-seed2 with --seed 4: pass
slice-drc-seed2,2026-12-21,rtr_slice,sign-off drc only,,,,,0,,a810ef8,drc check alone on the slice-final-5 GDS with --seed 2: pass
slice-drc-seed3,2026-12-21,rtr_slice,sign-off drc only,,,,,0,,a810ef8,as slice-drc-seed2 with --seed 3: pass
tb-mutants2,2026-12-21,wivenhoe_rtr,sign-off lock design bench mutants,,,,,,,1a6d73e,testbench with lone-header latency, proxy-ID completions routed by ID, np_space fall and error-log-after-reset cases: mutants 27 of 30 and 19 of 20; survivors 12 14 30 96
tb-mutants2-slice,2026-12-21,rtr_slice,sign-off lock design bench mutants,,,,,,,1a6d73e,same testbench: mutants 28 of 30 and 18 of 20; survivors 10 20 99 109
make-signoff-1,2026-12-21,both,sign-off,0.0234,0.0,0.0078,,0,5378.4,ccb988c,make signoff in a clean clone: both levels SIGNOFF PASS, own checks, four-state and scan flush of 44 chains pass; 71.6 min; layouts equal to slice-final-5 and top-final-2
top-grid-query,2026-12-21,wivenhoe_rtr,power grid,,,,,,,fee2b0a,ID table stacks placed from the routed slice's DEF and the sensor halo and M4 grid from settings and tracks: 3_pdn SPECIALNETS (58523 lines) and both feed point files identical to the typed build; 8 band scan pins 0.192 um west
eco-slice,2026-12-21,rtr_slice,ECO after routing,0.0100,0.0,0.0114,,0,4852,26184c4,sign-off --only slack and electrical on the ECO output (before: +8.83 and +5.13 ps); 406 hold buffers and 17 resized cells; 849 nets routed again; stage figures +9.15 and +11.84 ps
eco-top,2026-12-21,wivenhoe_rtr,ECO after routing,0.0103,0.0,0.0140,,0,40171,26184c4,sign-off --only slack and electrical on the ECO output (before: +20.97 and +3.71 ps); 642 hold buffers and 213 resized cells; 1459 nets routed again; setup lost on rst_n to the banks after the port buffer went from SLVT to RVT; stage figures +13.97 and +14.33 ps
handoff-slice-1,2026-12-21,rtr_slice,abstract,0.0057,0.0,0.0056,0 edges,0,4822,76f9a76,layouts for the hand-off views at 4 threads; flow extraction; route figures equal to slice-route-5; 2 min 7 s from the synthesized netlist to the abstract
handoff-top-1,2026-12-21,wivenhoe_rtr,detailed route,0.0314,0.0,0.0044,116 edges,0,40138,76f9a76,layouts for the hand-off views at 4 threads on the handoff-slice-1 abstract; flow extraction; figures equal to top-route-3; 2 min 43 s floorplan to merged GDS
block-views-1,2026-12-21,wivenhoe_rtr,hand-off views,,,,,,,3d5fb48,make handoff and check-handoff pass (bad cases caught); block model minus flat slack over 1644 ports -0.81 to +1.21 ps setup at SS and -0.32 to 0.00 ps hold at FF; insertion at port registers 243.2 / 190.6 / 163.1 ps at SS / TT / FF; record block-views-1
route-early-1-slice,2026-12-21,rtr_slice,ECO after routing,0.0185,0.0,0.0100,,0,4825,ad5c744,RTL 2702d90 with the early read slot; sign-off --only slack and electrical pass; ECO added 405 hold buffers; record route-early-1
route-early-1-top,2026-12-21,wivenhoe_rtr,ECO after routing,0.0099,0.0,0.0098,,0,,ad5c744,RTL 2702d90; route -4.6 ps at SS mended by the ECO stage (957 resized, 74 added); sign-off --only slack and electrical pass; record route-early-1
model-all-1,2026-12-21,both,protocol and pipeline models,,,,,,,29d8252,make model as a whole at 8 threads: 8 checked runs pass and 27 variants stop on their checks in 21 min; record model-all-1
slice-final-6,2026-12-21,rtr_slice,sign-off,0.0185,0.0,0.0100,,0,3766,079a4b0,whole sign-off with --record: SIGNOFF PASS 28 checks; IR 0.31% VDD 0.36% VSS; clock pin slew 36.4 ps; mutants 28/30 and 18/20; testbench of 0a599b0; record slice-final-6
top-final-3a,2026-12-21,wivenhoe_rtr,sign-off,0.0099,0.0,0.0098,,0,5683,079a4b0,whole sign-off with --record: SIGNOFF FAIL on clock pin slew 61.8 ps at TT (21 pins of one leaf in tag bank 3) and the open throughput goal 1099.7; record top-final-3
top-final-3,2026-12-21,wivenhoe_rtr,sign-off,0.0111,0.0,0.0095,,0,5700,bd66d4f,whole sign-off with --record after the ECO stage split the leaf: SIGNOFF OPEN (throughput 1099.7 open); clock pin slew 49.6 ps; IR 1.40% VDD 1.11% VSS 0.47% VDDA; mutants 29/30 and 18/20; testbench of bd8dd7d; record top-final-3
own-checks-3,2026-12-21,both,own checks,0.0072,0.0,0.0095,,,,e211675,all pass: flat timing, port skew 8.2 ps, IR sum 1.404% VDD 1.108% VSS, SLVT 14.8%, sensor checks, four-state, scan flush of 36 chains (26523 flops); record own-checks-3
block-views-2,2026-12-21,wivenhoe_rtr,hand-off views,,,,,,,a6b4dfa,make handoff and check-block-model pass on the final layouts; views now from the ECO database; block model minus flat slack over 1644 ports -0.83 to +1.35 ps setup at SS and -0.32 to +0.01 ps hold at FF; insertion 240.9 / 188.8 / 161.7 ps at SS / TT / FF; record block-views-2
mut-block-base,2026-12-21,wivenhoe_rtr,sign-off mutants,,,,,,,2776ac9,bench built from the testbench of 2776ac9 (the report's digest was taken after later edits): mutants 27 of 30 and 18 of 20; survivors 14 26 27 96 106; record mutants-final
mut-block-4,2026-12-21,wivenhoe_rtr,sign-off bench mutants,,,,,,,781c6dc,bit-2 neighbour and served-read bank cases: mutants 28 of 30 and 18 of 20; survivors 14 26 96 106 (the bit-2 case booked bank 1 only from slices 0 and 2); record mutants-final
mut-block-5,2026-12-21,wivenhoe_rtr,sign-off bench mutants,,,,,,,de056cd,bit-2 case from every slice pair and start phase: mutants 29 of 30 and 18 of 20; survivors 14 96 106; record mutants-final
mut-slice-5,2026-12-21,rtr_slice,sign-off bench mutants,,,,,,,de056cd,same testbench: mutants 28 of 30 and 18 of 20; survivors 10 21 99 109; record mutants-final
make-signoff-2,2026-12-21,both,sign-off,0.0111,0.0,0.0095,,0,,cc19793,clean clone: make signoff exit 0 in 7715 s on a shared machine; slice PASS and block OPEN (throughput 1099.7) with every figure equal to slice-final-6 and top-final-3; own checks, four-state and scan flush pass; make handoff in the clone passed; record make-signoff-2
release-1,2026-12-21,both,release,0.0111,0.0,0.0095,,0,,e211675,signoff run --release: slice SIGNOFF PASS; block SIGNOFF FAIL on the open throughput goal alone (29 checks passed); release 1.0 not signed off; record release-1
mutant-106-trial,2026-12-21,wivenhoe_rtr,trial outside the repository,,,,,,,7d74d4a,copies of RTL and testbench with bank 1's domain write mutated in one; slice 1 offered 300 reads ignoring np_ready: pool empty and tag 0 handed out again; the completion for tag 0 left poisoned as unexpected (error 5) in the mutated copy at cycle 5503 and restored in the RTL; free count wrapped 256 to 468; record mutant-106
tag-pool-proof,2026-12-21,rtr_slice,proof,,,,,,,609c55d,formal/prove_invariants tag_pool: 90 of 90 invariants proved (a stage-2 header always finds a free tag under the ingress rule); without the rule bit 2 not inductive (exit 1); record mutant-106
mutant-106-block,2026-12-21,wivenhoe_rtr,proof attempts,,,,,,,c47096e,flag of mutant 106 with slice 1's pick assumed: pdr no answer in 10800 s (frame 15); gla abstraction 543 registers with a flag in frame 51 not confirmed; bmc3 no flag up to frame 58 in 5400 s; scorr then pdr no answer in 7200 s; record mutant-106
prove-mutants-3,2026-12-21,both,proofs,,,,,,,c47096e,scripts/prove_mutants: 16 passed 0 failed in about 40 minutes (adds the tag pool proof with its case without the ingress rule and a flag under a rule that always holds)
slice-drc-final-seed2,2026-12-21,rtr_slice,drc,,,,,0,,7d74d4a,signoff run --only drc --seed 2 -j 3 on the final slice layout (flow bd66d4f): PASS on 36 of 91 windows in 994 s
slice-drc-final-seed3,2026-12-21,rtr_slice,drc,,,,,0,,7d74d4a,signoff run --only drc --seed 3 -j 3 on the final slice layout: PASS on 36 of 91 windows in 858 s
top-drc-final-seed2,2026-12-21,wivenhoe_rtr,drc,,,,,0,,7d74d4a,signoff run --only drc --seed 2 -j 4 on the final block layout (flow bd66d4f): PASS on 112 of 560 windows in 2056 s
top-drc-final-seed3,2026-12-21,wivenhoe_rtr,drc,,,,,0,,7d74d4a,signoff run --only drc --seed 3 -j 4 on the final block layout: PASS on 112 of 560 windows in 1845 s
mutant-106-tag77,2026-12-21,wivenhoe_rtr,proof attempt,,,,,,,76e9b7d,flag of mutant 106 restricted to tag 77 with slice 1's pick assumed (reach patch outside the repository): pdr still at frame 9 after 1459 s and stopped; record mutant-106
tag-owner-proof,2026-12-21,wivenhoe_rtr,proof,,,,,,,8eab6b6,formal/prove_invariants tag_owner: 198 of 198 invariants proved in 1 min 48 s at 12 jobs (a tag that slice 1 holds free has no entry write or free on its way; bank 1's delayed write never lands on a valid tag of another domain); without the pick rule 10 not inductive (exit 1); record mutant-106
bank-domain-proof,2026-12-21,rtr_tag_bank,proof,,,,,,,241e6bd,formal/prove_invariants bank_domain: 30 of 30 invariants proved in 15 s (two banks stay equal when the second takes another write domain at edges without a write); ungated 29 of 30 (exit 1); record mutant-106
read-data-proof,2026-12-21,wivenhoe_rtr,proof,,,,,,,241e6bd,formal/prove_invariants read_data_fresh: 9 of 9 invariants proved (the configuration unit reads cfg_rd_data only after every slice loaded it outside reset); taken at Execute 8 of 9 (exit 1); record mutant-106
prove-mutants-4,2026-12-21,both,proofs,,,,,,,241e6bd,scripts/prove_mutants: 22 passed 0 failed in 2529 s (adds the tag owner proof and the bank_domain and read_data_fresh proofs with a bad case each); record mutant-106
slice-place-w1,2026-12-22,rtr_slice,global placement,-0.0007,-0.0007,,1 edge,,4707,cf34fb3,release 1.1 slice with the return lane at the east end of the north edge; -5.5 ps on global routes; entry register to the east port register +63.1 ps; tag_early_valid +0.1 ps
top-place-w1,2026-12-22,wivenhoe_rtr,global placement,-0.0775,-1.4848,,10667 edges,,42125,ee356ce,release 1.1 band at density 0.45: grant loop -77.5 ps (-159.8 on global routes) through the sharing compares and rank; a third of the band logic in the edge strips; record route-window-1
top-place-w2,2026-12-22,wivenhoe_rtr,global placement,0.0,0.0,,7816 edges,,41811,9dd67f5,grant compares only the slice's own due reads and the rank counts every request ahead; density 0.56; -106.8 ps on global routes; band's horizontal layers overflow; record route-window-1
top-place-w3,2026-12-22,wivenhoe_rtr,global placement,-0.0399,-0.8309,,704 edges,,41952,317b8ae,return lane mid-edge and density 0.52; tag_req_last into the valid bits -77.6 ps on global routes; record route-window-1
top-place-w4,2026-12-22,wivenhoe_rtr,global placement,0.0,0.0,,1121 edges,,41913,b61c63e,pending clear for a late last flag; -18.6 ps on global routes; grant loop +36.1 ps; record route-window-1
route-window-1-slice,2026-12-22,rtr_slice,ECO after routing,0.0079,0.0,0.0104,,0,4885,317b8ae,slice RTL 4463e36: ECO added 417 cells and resized 32; worst path proxy bus to tag_early_valid; record route-window-1 (slice outline grown to 128.520 x 65.880 um; superseded by route-window-2)
route-window-1-top,2026-12-22,wivenhoe_rtr,ECO after routing,0.0082,0.0,0.0157,,0,42153,b61c63e,route -21.1 ps at SS mended by the ECO stage (801 added and 175 resized); TT clock pin slew 49.2 ps; record route-window-1 (block outline 279.936 x 200.880 um; superseded by route-window-2)
seeds-1,2026-12-22,both,testbench,,,,,,,b61c63e,workload seeds 1 to 16 with scripts/workload_seeds: 6000 decisions on every slice at every seed; 0 cycles lost (release 1.0: 10); record throughput-window
bench-top-5,2026-12-22,wivenhoe_rtr,sign-off bench,,,,,,,326c9ac,signoff run --only bench: 15 of 15 items passed in 252 s; FIGURE slice_mheaders_per_s 1100.1 and latency 8
func-slice-1,2026-12-22,rtr_slice,sign-off function,,,,,,,326c9ac,"signoff run --only lock,design,bench,mutants,coverage on RTL b61c63e: PARTIAL, 5 passed; mutants 28 of 30 and 17 of 20 (survivors 10 23 98 107 109); lines 95.3% branches 96.2%; bench 888 s on a loaded machine"
func-top-1,2026-12-22,wivenhoe_rtr,sign-off function,,,,,,,326c9ac,"same at the block: PARTIAL, 5 passed; mutants 29 of 30 (one proved equivalent) and 18 of 20 (survivors 14 97 98); lines 97.4% branches 96.7%; all 12 draws in the read order and delay lines caught"
slice-place-w2,2026-12-22,rtr_slice,global placement,0.0,0.0,,2 edges,,4718,70fec06,frozen outline 127.818 x 65.340 um at 52.7% of the core; -6.6 ps on global routes; record route-window-2
top-place-w5,2026-12-22,wivenhoe_rtr,global placement,0.0,0.0,,170 edges,,41446,70fec06,frozen outline 278.208 x 199.800 um; 0.0 on global routes; record route-window-2
route-window-2-slice,2026-12-22,rtr_slice,ECO after routing,0.0101,0.0,0.0105,,0,,70fec06,slice RTL 4463e36 on the frozen outline: ECO added 407 and resized 34; entry register to east port register +118.9 ps; record route-window-2
route-window-2-top,2026-12-22,wivenhoe_rtr,ECO after routing,0.0086,0.0,0.0118,,0,41446,70fec06,RTL b61c63e on the frozen outline: route -7.0 ps at SS mended by the ECO stage; TT clock pin slew 50.3 ps; grant loop +34.3 ps; record route-window-2
top-final-w2,2026-12-22,wivenhoe_rtr,sign-off,,,,,,,ae7083c,"whole sign-off of route-window-2 stopped after FAIL equiv: 24 registers' next states differ from the synthesized netlist; placement's setup repair had moved bank 0's domain_q[661] loads onto bank 2's domain_q[486]; record top-final-w2"
slice-final-w2,2026-12-22,rtr_slice,sign-off,0.0117,0.0,0.0103,,0,3849,81bdaec,"whole sign-off with --record of route-window-2's slice (RTL 4463e36, flow 70fec06): SIGNOFF PASS 28 checks; IR 0.33% VDD 0.33% VSS; clock pin slew 38.2 ps; mutants 28/30 and 18/20; record slice-final-w2"
top-check-w3,2026-12-22,wivenhoe_rtr,sign-off equiv,,,,,,,36a2701,"signoff --only equiv,slack,electrical with -skip_pin_swap at every stage: the same 24 registers differ; ECO left -22.0 ps on the grant loop; record route-window-3"
route-window-3-top,2026-12-22,wivenhoe_rtr,ECO after routing,0.0074,0.0,0.0135,,0,41141,8ab8929,"second global placement not timing driven; -30.0 ps on global routes at placement, 356 overflow edges; ECO -4.2 to +7.4 ps at SS; TT clock pin slew 43.3 ps; record route-window-3"
top-check-w4,2026-12-22,wivenhoe_rtr,sign-off checks,0.0050,0.0,0.0129,,,,8ab8929,"signoff run --only equiv,slack,electrical,clocks on route-window-3: equiv 6 of 6 (the fault is gone), slack 36 of 36 (setup +5.0 ps rst_n into slice 0, hold +12.9 ps at FF), electrical 13 of 13, clocks 10 of 10 (clock pin slew 42.3 ps at TT, port skew 7.3 ps); record route-window-3"
own-checks-w1,2026-12-22,both,own checks,0.0027,0.0,0.0103,,,,8ab8929,"flat timing (setup +2.7 ps SS, hold +10.3 ps FF), port skew 15.4 ps, SLVT 13.7%, sensor surroundings: all pass on slice-final-w2 and top-check-w4; IR sum not run; record own-checks-w1"
scan-final-w1,2026-12-22,both,scan flush,,,,,,,8ab8929,"make check-scan-final on route-window-2's slice and route-window-3's block: slice 8 chains of 5264 flops and block 36 chains of 27503 flops flushed; make check-four-state passes"
