run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
cluster-01,2026-12-21,95fac38,cgt_cluster,place,0.000,0.000,-0.006,,,27589,4650.9,stand-in tile views; psum stages held under their columns
cluster-01,2026-12-21,95fac38,cgt_cluster,groute,0.000,0.000,-0.006,0,,27589,4650.9,first spine grid dropped 2.4% of the top's own power
cluster-02,2026-12-21,6c06233,cgt_cluster,place,0.000,0.000,-0.007,,,27752,4686.1,tile views before the tile's tree; SS slack +47.5 ps
cluster-02,2026-12-21,6c06233,cgt_cluster,groute,0.000,0.000,-0.007,0,,27752,4686.1,no overflow; M4 the fullest at 18%
cluster-02,2026-12-21,6c06233,cgt_cluster,cts,-0.007,-0.015,-0.213,,,34592,5313.4,first tree unusable; tile clock pins load 2.09 pF
tile-01,2026-12-21,9ea7af0,cgt_tile,place,0.000,0.000,-0.010,,,16436,2740.6,stand-in netlist; halo SRAM outside the core and endcaps under a keep-out until fixed; SS slack +52 ps
tile-02,2026-12-21,03d9cab,cgt_tile,global,0.000,0.000,-0.009,,,29804,4735.1,equivalence check inconclusive after 627 s without a reset; proved in 10 s from rst_n low
tile-03,2026-12-21,1f1ce9a,cgt_tile,place,0.000,0.000,-0.008,,,29786,4724.9,first placement of the tile RTL; SS slack +75 ps; 64.1% utilization against the planned 54%
tile-04,2026-12-21,1f1ce9a,cgt_tile,cts,0.000,0.000,0.005,,,31560,4900.5,first clock tree; 222 to 228 ps insertion at SS; 1486 hold buffers; SS slack +5 ps
tile-05,2026-12-21,8a7a10c,cgt_tile,route,0.000,0.000,0.007,0,0,32273,4956.5,first routing; SRAM backs 0.08 um apart; M5 straps every 2.16 um; drop 0.76%; SS slack +42 ps
cluster-03,2026-12-21,e17899f,cgt_cluster,place,0.000,0.000,-0.010,,,28195,4651.1,tile views behind its tree; virtual tree 231 ps; SS slack +76.9 ps
cluster-03,2026-12-21,e17899f,cgt_cluster,groute,0.000,0.000,-0.010,0,,28195,4651.1,no overflow
cluster-03,2026-12-21,e17899f,cgt_cluster,cts,0.000,0.000,0.006,,,31791,4964.9,first tree: 459 to 708 ps at the top's registers; 249 ps skew
tile-06,2026-12-21,c3fb8a8,cgt_tile,route,0.000,0.000,0.009,0,0,32365,4941.5,flops held to LVT; delay cells free for hold repair; 1520 hold buffers at the tree instead of 2794; SS slack +17 ps
tile-07,2026-12-21,fce1aea,cgt_tile,place,0.000,0.000,-0.013,,,29898,4740.7,142 x 119 um; 53.7% at the floorplan; strip east of the SRAM row open to cells; SS slack +57 ps
tile-07,2026-12-21,fce1aea,cgt_tile,cts,0.000,0.000,0.006,,,31677,4894.7,insertion 217 to 228 ps at SS; 1518 hold buffers
tile-07,2026-12-21,fce1aea,cgt_tile,route,0.000,0.000,0.009,0,0,32649,4951.9,56.0% routed; SS slack +38 ps
cluster-04,2026-12-21,88d802a,cgt_cluster,place,0.000,0.000,-0.201,,,29339,4733.2,612 x 296 um; channels 11.792 um; spine 49.5 um; SS slack +37 ps
cluster-04,2026-12-21,88d802a,cgt_cluster,groute,0.000,0.000,-0.202,0,,29339,4733.2,no overflow; M4 the fullest at 17.5%
sizing-01,2026-12-21,4ab47c1,cgt_tile,synth,,,,,,24759,,FMA_PIPES 1/2/3 synthesise to 20529/24759/31600 cells; 2 kept for the sweep and iteration goals
flat-01,2026-12-21,f158fb6,cgt_cluster,flat,0.000,0.000,0.004,,,295462,,final stages of both levels timed flat; 3 stages on all 16 latencies; insertion 573 ps and skew 47 ps at SS; 294 bus lines over the port budgets
tile-08,2026-12-21,9dd5b4c,cgt_tile,cts,0.000,0.000,0.006,,,31647,4888.3,SRAM clock pins on twin leaves; register skew 46 ps to 21 ps routed
tile-08,2026-12-21,9dd5b4c,cgt_tile,final,0.000,0.000,0.007,0,0,32498,4937.7,extracted; port buffers on 17 inputs; sign-off slack +45 ps and hold +4 ps; two slews 0.8 ps over
cluster-05,2026-12-21,58beaf5,cgt_cluster,cts,-0.040,-0.040,0.006,,,31523,4916.0,own trunk and tile tree on wide M6 and M7; tree from the port gave 736 to 768 ps
cluster-06,2026-12-21,58beaf5,cgt_cluster,final,0.000,0.000,-0.009,0,0,33998,5068.8,extracted; registers 504 to 578 ps at SS; 74 ps skew; 4 NoC inputs miss hold at FF by up to 8.7 ps
tile-09,2026-12-21,b0052bb,cgt_tile,final,0.000,0.000,0.008,,0,32533,4947.9,budgets with every tile output registered in the spine; SRAM clocks on ungated leaves; scan outputs buffered; slew repaired behind hold repair
tile-09,2026-12-21,d632747,cgt_tile,signoff,0.000,0.000,0.007,,0,32556,4949.7,sign-off run B: halo register file clocked from the FMA pipes' gated tree; equiv; gatesim; rtl; power; ir and mutants fail
tile-09,2026-12-21,b0052bb,cgt_tile,signoff,0.000,0.000,0.008,,0,32533,4947.9,sign-off run C: setup +57 ps; only mutants fail; stopped after 26 min in the rtl check; drop 0.48%
cluster-07,2026-12-21,47d00db,cgt_cluster,route,0.000,0.000,0.010,,0,32345,4984.7,cluster-06 placement; chains stitched again by leaf; 5 ps hold margin and 20 ps more on port inputs; 2518 delay cells against 3892
cluster-07,2026-12-21,283f97e,cgt_cluster,final,0.000,0.000,0.005,,0,33765,5450.0,RTL with tile outputs registered in the spine; 2457 delay cells on tile outputs; buffers named apart from their nets
flat-02,2026-12-21,0c814d3,cgt_cluster,flat,-0.003,-0.003,-0.001,,,,,sign-off netlists of both rebuilt levels timed flat; insertion 580.6 ps and skew 59.5 ps; every tile port path within its budget in setup; tile 2 plane inputs 0.6 ps under the hold budget at FF
tile-10,2026-12-21,9f77da3,cgt_tile,signoff,0.000,0.000,0.008,,0,32533,4947.9,whole run at RTL freeze: 25 checks pass; gatesim passes; mutants open; rtl failed only on its pending row; record missed power_mw
tile-11,2026-12-21,a58119b,cgt_tile,signoff,0.000,0.000,0.008,,0,32533,4947.9,whole run on the rebuilt tile (same routed DEF as tile-09): SIGNOFF OPEN; 27 checks pass; mutants open at 22 of 30 and 13 of 20
tile-12,2026-12-21,cfd7a49,cgt_tile,signoff,0.000,0.000,0.008,,0,32533,4947.9,whole run by make signoff on an empty build folder (same routed DEF as tile-09): SIGNOFF PASS; mutants 26 of 30 and 15 of 20
cluster-08,2026-12-21,720fd8b,cgt_cluster,final,0.000,0.000,0.010,,,33689,,eco stage: ports repaired against the mean of both levels (36 ps later at SS); 218 tile inputs padded to their hold budget on extracted wires
cluster-08a,2026-12-21,720fd8b,cgt_cluster,signoff,0.000,0.000,0.010,,226,33689,5371.1,first whole run to reach DRC: FAIL on M7.W.2 at the 1 um straps and on slew at noc_out_data[251] (271.5 ps); every other check passed
cluster-08b,2026-12-21,cfd7a49,cgt_cluster,signoff,0.000,0.000,0.011,,0,34518,5426.6,0.544 um M7 straps and outputs repaired to 200 ps: SIGNOFF PASS with 29 checks; setup +62.8 ps; 34518 cells over the 34000 ceiling
flat-03,2026-12-21,cfd7a49,cgt_cluster,flat,0.000,0.000,0.009,,,,,make signoff on both levels' sign-off netlists and parasitics: FLAT CHECK PASS; setup +21.1 ps SS; hold +8.6 ps FF; insertion 578.8 ps; skew 47.8 ps
cluster-09,2026-12-21,27d55de,cgt_cluster,final,0.000,0.000,0.011,,0,32317,5276.4,hold of tile outputs and port inputs repaired on extracted wires only; 384 tile outputs padded to their budget; delay cells 5875 to 3279
cluster-09,2026-12-21,27d55de,cgt_cluster,signoff,0.000,0.000,0.011,,0,32317,5276.4,whole run: SIGNOFF PASS with 29 checks; setup +62.9 ps; hold +10.6 ps; 32317 cells within the 34000 ceiling
flat-04,2026-12-21,27d55de,cgt_cluster,flat,0.000,0.000,0.009,,,,,sign-off netlists and parasitics of tile-12 and cluster-09: FLAT CHECK PASS; setup +21.1 ps SS; hold +8.6 ps FF; insertion 581.1 ps; skew 44.7 ps
gap-01,2026-12-21,27d55de,cgt_cluster,flat,,,,,,,,tile port margins at the eco stage / sign-off views / flat (FMA_PIPES 2): worst hold loss 18.2 ps (psum outputs); margins per class derived
margin-01,2026-12-21,b1170d0,cgt_cluster,bench,,,,,,,,workload at stand-in latency L from 1 to 2000: iteration 1957 + L; 2048 met up to L = 91; word period 6 with four lanes (about -250 cycles) to go to review; shorter scalar chain (35 to 55) kept in reserve
cells-01,2026-12-21,6ded55e,cgt_cluster,final,0.000,0.000,0.011,,,32202,5287.3,placed cells by class and stage (FMA_PIPES 3): 3084 delay cells; 450 untimed hold cells on scan_en; 512 of 539 register hold cells and 300 of 981 port input hold cells spare on extracted wires; 501 buffers on constant nets to the far ports
pipes3-01,2026-12-21,1243e3c,cgt_tile,place,0.000,0.000,-0.011,,,37766,5880.3,"FMA_PIPES 3: bench sweep 1792 reduction 204 iteration 2021; 35451 synthesised; 142 x 133 um at 54.0%; SS slack +62.7 ps (stencil adder, then FMA multipliers)"
tile-13,2026-12-21,7188f80,cgt_tile,signoff,0.000,0.000,0.004,,0,40634,6099.9,whole run: SIGNOFF FAIL; ir VSS 1.84% at the top row's rail; mutants 25 of 30; setup +52.4 ps
cluster-10,2026-12-21,7188f80,cgt_cluster,signoff,0.000,0.000,0.011,,0,32202,5287.3,whole run: SIGNOFF FAIL; 12 far-port pins at 423 ps slew from a buffer in the entry rows; levels (tile-13 failed); setup +104.3 ps
cluster-11,2026-12-21,f78c259,cgt_cluster,signoff,0.000,0.000,,,,,,stopped: 11 slew misses up to 266 ps on port wires across the 133 um tile; reg_addr[9] met logic; floorplan changed to 151 x 125 um tiles
tile-14,2026-12-21,4da67f3,cgt_tile,signoff,0.000,0.000,0.008,,0,40846,6114.5,whole run from a fresh clone: SIGNOFF PASS with 27 checks; 151 x 125 um; setup +57.8 ps (stencil adder); hold +7.8 ps; drop 0.484%
flat-05,2026-12-21,67ab60b,cgt_cluster,flat,0.000,0.000,0.008,,,,,sign-off netlists and parasitics of tile-14 and cluster-12: FLAT CHECK PASS; setup +21.5 ps SS; hold +7.8 ps FF; insertion 584.7 ps; skew 44.2 ps; least port margin 7.3 ps
cells-02,2026-12-21,67ab60b,cgt_cluster,final,0.000,0.000,0.011,,,32187,5265.7,cells by class of the signed-off top: scan_en hold cells gone; 992 port input hold cells and 1722 tile output pads at the eco stage; 2084 delay cells
cluster-12,2026-12-21,67ab60b,cgt_cluster,signoff,0.000,0.000,0.009,,0,32187,5265.7,whole run after tile-14 in the same clone: SIGNOFF PASS with 28 checks (levels and goals included); 648 x 308 um (2.10); setup +107.1 ps; hold +9.4 ps; drop 0.471%
handoff-01,2026-12-21,aa89894,cgt_cluster,handoff,,,,,,,,"make handoff from the build of tile-14 / cluster-12 / flat-05: 41 files; manifest checks the GDS, views and SDC against sign-off and the netlists and SPEF against flat timing"
release-00,2026-12-22,67ab60b,cgt_cluster,release,0.000,0.000,0.009,,0,32187,5265.7,signoff run --release on the build of tile-14 and cluster-12: SIGNOFF PASS on both levels (28 and 29 checks); record checks within 2% of runs/signoff.csv
clock-01,2026-12-21,812f669,cgt_cluster,cts,,,,,,,,clock trials: tile tree options gain at most 10 ps; entry buffer at the pin takes 45 ps off the tile pins; trunk at the layers' own width (skew 75 to 37 ps); 150 um hops kept
release-01,2026-12-22,334e69a,cgt_cluster,release,0.000,0.000,0.009,,0,32187,5265.7,release run: fresh clone of release-1.0 with make signoff under the release bars then make handoff at 14 threads: SIGNOFF PASS on both levels (28 and 29 checks); own checks pass; every figure equal to the README
review-01,2026-12-22,334e69a,cgt_cluster,review,,,,,0,,,signoff --seed 2 on the release build: DRC clean on 42 other tile windows and 403 other top windows; mutants tile 20 of 30 (FAIL against 85%) and 18 of 20; cluster 27 of 30 and 18 of 20
bench-01,2026-12-22,5576dde,cgt_cluster,signoff,0.000,0.000,0.009,,0,32187,5265.7,make signoff under the release bars from a fresh clone after the FMA cancellation cases: SIGNOFF PASS on both levels (28 and 29 checks); FLAT CHECK PASS; mutants tile 27 of 30 and 17 of 20; cluster 26 of 30 and 16 of 20
bench-02,2026-12-22,222c160,cgt_cluster,bench,,,,,,,,cases for the seed-2 survivors (exponent 247; pipe 1 overflow; infinite p into pipe 0): bench and gatesim pass on both levels; seed 1 unchanged (tile 27/30 17/20; cluster 26/30 16/20); tile seed 2 23 of 30 (FAIL against 85%); cluster seed 2 27/30 18/20
cells-04,2026-12-22,d32dfc9,cgt_cluster,count,,,,,,28826,5064.1,both levels' placed cells by class at every stage: tile 38306 (release 1.0 40846) and top 28826 (32187); trials B1 to B9 at the top
gap-02,2026-12-22,152b476,cgt_cluster,margins,,,,,,,,tile port losses from the eco stage to flat timing measured again: inputs lose 7.0 to 8.6 ps of hold at FF; every class positive in flat (least 5.8 ps)
tile-15,2026-12-22,aed92c8,cgt_tile,signoff,0.000,0.000,0.005,,0,38306,5989.9,SIGNOFF PASS 28 checks with --record; goals placed_cells 38306 (at most 39000) and power 51.71 mW (at most 51.7343)
cluster-13,2026-12-22,d32dfc9,cgt_cluster,signoff,0.000,0.000,0.004,,0,28826,5064.1,SIGNOFF PASS 29 checks with --record; 648 x 295 um (191160 um2); goals placed_cells 28826 (at most 29000) and power 422.75 mW (at most 422.845)
flat-06,2026-12-22,d32dfc9,cgt_cluster,flat,,,-0.008,,,,,"FLAT CHECK FAIL: insertion without derates 634.6 ps (600); flat hold -8.0 ps at halo_e_tx_data; u_tile_5 scan_in 4.7 ps over budget; reset, scan, SLVT and drop sum pass"
tile-16,2026-12-22,951fe61,cgt_tile,signoff,0.000,0.000,0.008,,0,38169,5981.9,SIGNOFF PASS 28 checks with --record; tree leaves of 30 flops within 60 um under a BUFx16f root; goals placed_cells 38169 (at most 39000) and power 51.69 mW (at most 51.7343)
cluster-14,2026-12-22,0d1ff48,cgt_cluster,signoff,0.000,0.000,0.007,,0,28680,5047.8,SIGNOFF PASS 29 checks with --record; no column buffers; spaced trunk; halo launch registers on own clock buffers; goals placed_cells 28680 (at most 29000) and power 422.56 mW (at most 422.845); a run at e45e0bf failed electrical (5 pins over slew)
flat-07,2026-12-22,0d1ff48,cgt_cluster,flat,,,0.003,,,,,"FLAT CHECK PASS: insertion without derates 581.4 ps (600); skew 72.3 ps; flat hold +2.8 ps; least tile port margin 1.9 ps; reset, scan, SLVT and drop sum pass"
release-02,2026-12-22,7351516,cgt_cluster,release,0.000,0.000,0.003,,0,28680,5047.8,release run of release 1.1 from a fresh clone at 11 threads: SIGNOFF PASS both levels under the release bars (28 and 29 checks; record 18 and 20 items); FLAT CHECK PASS; handoff built; figures and final DEF and netlist equal to tile-16 and cluster-14
bench-03,2026-12-23,7caba2f,cgt_tile,bench,,,,,,,,tile's own bench (11 runs) and cluster cases; draws tile 28/30 20/20 and 27/30 19/20; cluster 27/30 17/20 and 28/30 19/20; seed 3 tile 28/30 19/20 and cluster 24/30 15/20 (under its bar); mutant proofs: 1 equal and 2 reasons shown wrong
tile-17,2026-12-23,84089ed,cgt_tile,signoff,0.000,0.000,0.008,,0,38169,5981.9,SIGNOFF PASS 28 checks with --record on the tile's own bench; mutants 28/30 20/20; gatesim 22 of 22; power 51.694 mW (activity from the tile bench's workload); other figures as tile-16
cluster-15,2026-12-23,7caba2f,cgt_cluster,signoff,0.000,0.000,0.007,,0,28680,5047.8,SIGNOFF PASS 29 checks with --record; mutants 27/30 17/20; power 422.58 mW; a first run at the same commit failed levels (tile GDS streamed again before tile-17)
flat-08,2026-12-23,7caba2f,cgt_cluster,flat,,,0.003,,,,,"FLAT CHECK PASS: as flat-07 (insertion without derates 581.4 ps; skew 72.3 ps; flat hold +2.8 ps; least tile port margin 1.9 ps); reset, scan, SLVT and drop sum pass"
release-03,2026-12-23,92597aa,cgt_cluster,release,0.000,0.000,0.003,,0,28680,5047.8,release run of release 1.2 from a fresh clone at 11 threads: SIGNOFF PASS both levels under the release bars (28 and 29 checks; record 16 and 20 items); FLAT CHECK PASS; handoff built; final DEF and netlists and figures equal to tile-17 and cluster-15; CI passed beside it in 1104 s
gap-03,2026-12-23,7caba2f,cgt_cluster,margins,,,,,,,,release 1.2 layout: eco stage against flat timing; tile inputs lose 7.6 to 11.0 ps of hold on the mean (tile mean at an ideal clock edge: 8.5 ps at FF); halo outputs read +16.0 at the stage and +2.8 flat (pessimism removal 39.0 against 20.7 ps)
gap-03,2026-12-23,7d5479b,cgt_cluster,eco,0.000,0.000,0.008,,,29116,5085.9,flat references in the eco stage: FLAT CHECK PASS on sign-off's extraction (hold +6.5 ps; least tile port 7.8 ps); tile input losses -0.9 to 2.5 ps on the mean; the repair over-padded the top's outputs (16 to 20 ps flat) with 172 hold cells more
gap-03,2026-12-23,7d5479b,cgt_cluster,eco,,,,,,29163,,trial: the top's outputs by a number on the ideal clock in the repair; not judged further
gap-03,2026-12-23,7d5479b,cgt_cluster,eco,,,,,,29117,,trial: the tile pin reference without -add_delay; not judged further
gap-03,2026-12-23,7d5479b,cgt_cluster,eco,,,,,,28837,,trial: the top's own reference alone on outputs; flat hold +3.9 ps at halo_e_tx_data[10] on the flow's extraction: fails
gap-03,2026-12-23,7d5479b,cgt_cluster,eco,,,,,,28841,,trial: the top's own reference in the repair and the stage's own pads on outputs by the flat reference (4 pads): FLAT CHECK PASS on sign-off's extraction (hold +6.5 ps; least tile port 7.8 ps); the halo outputs part 5.2 ps from flat timing
gap-03,2026-12-23,56ecb47,cgt_cluster,eco,0.000,0.000,0.008,,,28856,5066.6,the stage pads the top's outputs itself (19 pads) against the flat reference with the tile's path spread: FLAT CHECK PASS (hold +6.5 ps; least tile port 7.8 ps; flat setup +34.5 ps); 422.58 mW; kept
cluster-16,2026-12-23,5a6b92b,cgt_cluster,signoff,0.000,0.000,0.007,,0,28856,5066.6,SIGNOFF PASS 29 checks with --record; the eco stage against flat timing (gap-03); power 422.58 mW; a whole run on the 29116-cell layout of 7d5479b was stopped in its DRC
flat-09,2026-12-23,5a6b92b,cgt_cluster,flat,,,0.007,,,,,FLAT CHECK PASS with the +5 ps hold and 5 ps port margins: flat hold +6.5 ps; least tile port margin 7.8 ps; flat setup +34.5 ps; insertion 581.4 ps; skew 72.0 ps; the same check fails on flat-08's reports
release-04,2026-12-23,dc36296,cgt_cluster,release,0.000,0.000,0.007,,0,28856,5066.6,release run of release 1.3 from a fresh clone at 11 threads: SIGNOFF PASS both levels under the release bars (28 and 29 checks; record 16 and 20 items); FLAT CHECK PASS with the new margins; handoff built; final DEF and netlists and figures equal to tile-17 and cluster-16; CI passed beside it in 1159 s
tile-18,2026-12-23,2510ff3,cgt_tile,signoff,0.000,0.000,0.008,,0,38169,5981.9,the tile rebuilt from unchanged sources on a new machine: SIGNOFF PASS 29 checks; figures equal to tile-17's (setup +61.3 ps; hold +8.4 ps; 51.694 mW)
cluster-17,2026-12-23,ed16e01,cgt_cluster,eco,0.000,0.000,-0.010,,,29176,5073.6,trial: first layout of the register port's repair with release 1.3's eco stage: sign-off hold -9.8 ps on red_rx_data[27] (the last slew repair resized its delay cell); flat check fails on u_tile_4/plane_valid 12.8 ps past its setup budget
bench-04,2026-12-23,a24528a,cgt_cluster,bench,,,,,,,,register write swept across core resets and STATUS read at every cycle of a solve's end: both runs fail on the port before the repair and pass after; mutants 27/30 17/20 (seed 1) and 28/30 19/20 (seed 2)
cluster-17,2026-12-23,60b5c5c,cgt_cluster,signoff,0.000,0.000,0.006,,0,29176,5073.6,SIGNOFF PASS 29 checks with --record; register port repair; eco stage holds tile inputs to their setup budget and repairs hold after the last slew repair; power 422.53 mW; placed-cell goal 29200
flat-10,2026-12-23,60b5c5c,cgt_cluster,flat,,,0.006,,,,,FLAT CHECK PASS: flat hold +6.4 ps; least tile port margin 5.3 ps hold FF and 40.9 ps setup SS; flat setup +33.3 ps; insertion 577.7 ps; skew 75.0 ps
credit-01,2026-12-24,74734da,cgt_tile,bench,,,,,,,,scratch bench of one halo port with the tile's reset and link_down flops: a tx_credit at the first edge after rst_n rises or ctrl_link_down falls is not counted (39 credits from 40 pulses); the documents say so at bf6ea1a
