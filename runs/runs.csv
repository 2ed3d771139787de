run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
pme_lane_1,pme_lane,grt,,,,,,9298,global route stopped at pin access: 1221 SRAM pins half an M4 pitch off their tracks
pme_lane_2a,pme_lane,grt,26.2,0,10.0,3,,9767,SRAM clocks on distant ungated leaf nets: 473 ps late and 8130 hold buffers
pme_lane_2b,pme_lane,grt,30.6,0,10.0,5,,9499,one clock buffer per SRAM fed from the level above: 4941 hold buffers
pme_lane_3a,pme_lane,route,48.6,0,8.5,4,471,9509,M6 reserve 0.15; transpose bank 0 off the 0.432 um grid
pme_lane_3b,pme_lane,route,50.4,0,7.4,0,0,9517,M6 reserve 0.05; transpose macros on the 0.432 um grid
pme_lane_4,pme_lane,route,-94.7,-187.2,7.8,0,0,9888,hold margin 20 ps: 9587 hold buffers; margin kept at 10 ps
pme_lane_5a,pme_lane,signoff,64.9,0,5.0,,0,9438,timing and layout only on the first hand-off build
pme_lane_5,pme_lane,route,38.5,0,8.8,0,0,9520,hand-off build with the SLVT share check
pme_lane_5,pme_lane,signoff,45.4,0,8.6,,0,9418,whole run: every judged check passed; stale pending rows removed
catawba_pme_1a,catawba_pme,cts,-1272.0,-25276.1,2.4,,,,test inputs timed for setup from the clock edge; store macros clocked at the leaf level: 4097 hold buffers
catawba_pme_1b,catawba_pme,cts,-1281.1,,9.6,,,,store macros fed two levels above the leaf: 3639 hold buffers
catawba_pme_1c,catawba_pme,grt,-113.6,-315.2,9.0,4,,,setup of scan_en and test_mode left out; scan hops into lane 3 and scan_out[14] left
catawba_pme_2a,catawba_pme,route,,,,56,0,,first build on the routed lane views: channel corners over lane 1 over capacity
catawba_pme_2b,catawba_pme,grt,-53.2,-132.1,9.6,1,,,soft placement blockages over the channels and gaps
catawba_pme_3,catawba_pme,route,,,,3,,,detailed routing stopped: mirrored lanes' clk pins half an M5 pitch off the tracks
catawba_pme_4,catawba_pme,signoff,48.3,0,8.5,,0,,timing and layout only: 10 gated clock nets below M5; IR 3.47% over the M9 pins
catawba_pme_5a,catawba_pme,route,,,,0,75,,M8 at 1.6 um with 0.4 um spacing breaks the wide-metal spacing; IR 1.67% at the bumps
catawba_pme_5b,catawba_pme,signoff,,,,,0,92680,power and IR only: M8 every 1.12 um and cut columns; VDD drop 1.199%
catawba_pme_6,catawba_pme,grt,66.5,0,10.2,0,,,hand-off build: lane clock pins behind a delay buffer; 2 edges over after the first route and none after repair
catawba_pme_6,catawba_pme,route,84.4,0,7.7,0,0,92714,hand-off build: 6.7% SLVT; yield rules and floorplan check pass
catawba_pme_6,catawba_pme,signoff,86.5,0,7.1,,0,92714,whole run: SIGNOFF FAIL on equiv rtl structure (lane scan inputs rewired; 18 unread apb_wdata bits); levels and record open
final_lane,pme_lane,signoff,45.4,0,8.6,,0,9418,"whole run from committed files: SIGNOFF PASS, 28 checks"
final_top_1,catawba_pme,signoff,84.0,0,7.4,,0,117965,whole run: 28 passed; levels failed because the lane GDS was merged again after the lane's run
final_top_2,catawba_pme,signoff,84.0,0,7.4,,0,117965,whole run after the lane's second run: levels pass; record fails on power_mw recorded without the lanes
pme_lane_6a,pme_lane,route,28.5,0,,0,0,,chains stitched by clock net on the old outline: 2782 hold buffers (was 4827)
pme_lane_6v0,pme_lane,grt,17.1,0,,0,,19260,148.608 um outline with the transpose macros above field macros 1 and 2
pme_lane_6v1,pme_lane,grt,43.6,0,,0,,19260,transpose macros above field macros 0 and 1: kept
pme_lane_6v2,pme_lane,grt,36.3,0,,1,,19260,both transpose macros above field macro 0
pme_lane_6b,pme_lane,route,48.0,0,,0,0,19260,plan v1 routed: 50.0% utilization
pme_lane_6e1,pme_lane,grt,45.5,0,,1,,19260,RTL of 8a081ed; soft blockage at field macro 2's pin face: one edge over after repair
pme_lane_6f2,pme_lane,grt,45.6,0,,0,,19260,soft blockage and no M6 reserve: kept
pme_lane_6,pme_lane,route,47.9,0,,0,0,19260,hand-off build of a1ca636: 50.1% utilization
pme_lane_6,pme_lane,signoff,53.4,0,9.6,,0,19260,whole run with --record on the hand-off build: SIGNOFF PASS
catawba_pme_7t1,catawba_pme,route,46.7,0,,1,0,110542,lanes at 148.608 um: north channel 318 nets against 109 south
catawba_pme_7t3,catawba_pme,route,12.5,0,,,0,110542,buses on the edge quarters and APB south: channels 220 and 205 nets; central region over capacity
catawba_pme_7t5,catawba_pme,route,64.0,0,,1,0,110542,RTL of 8a081ed and lane without M6 reserve: one edge over in the central region
catawba_pme_7t6,catawba_pme,route,71.1,0,,0,0,112398,central region 96.768 um and no M6 reserve: kept
catawba_pme_7,catawba_pme,signoff,,,,,0,112398,whole run on t6: failed ir (VSS 1.206%) and sdc (scan_en driver in shift); 27 passed
catawba_pme_7ir,catawba_pme,signoff,,,,,,112398,ir and sdc only after three M9 straps under each pad: VSS 0.96%; both pass
final_lane,pme_lane,signoff,53.4,0,9.6,,0,19260,clean make signoff of cb7917f: SIGNOFF PASS 28 checks; GDS identical to the working build
final_top,catawba_pme,signoff,77.7,0,7.6,,0,112398,clean make signoff of cb7917f: SIGNOFF PASS 29 checks; own flat timing fails on skew 168.7 ps and stream-input hold -15.7 ps
pme_lane_8s1,pme_lane,route,,,,,0,,SRAM BUFx12f beside the leaf buffer from the leaf net; output buffers on their pins: model off by the 5% derate only
pme_lane_8s2,pme_lane,route,39.6,0,,,0,,SRAM BUFx12f at the macro from the leaf net: three macros 50 ps after the latest register
pme_lane_8s3,pme_lane,route,41.0,0,,,0,,SRAM BUFx12f at the macro from the leaf's feed net: that net's registers 20 ps later
pme_lane_8s4,pme_lane,route,40.5,0,,,0,,SRAM root BUFx12f amid the macros from the leaf's feed net: flat skew 96.5 ps with the top built on it
pme_lane_8s5,pme_lane,route,40.4,0,9.6,,0,19260,SRAM root fed one level higher: macros within 6 ps of the latest register; kept
catawba_pme_8s5,catawba_pme,route,46.6,0,9.4,,0,112398,top on the s5 lane views with output buffers on their pins: flat skew 67.6 ps SS and hold +9.4 ps FF on flow parasitics
pme_lane_8,pme_lane,signoff,43.9,0,9.0,,0,19260,trial with the release bars on the working build of 058327a: SIGNOFF PASS 29 checks
catawba_pme_8,catawba_pme,signoff,42.8,0,9.3,,0,112398,trial with the release bars on 058327a: 29 passed; record failed (figures moved); flat skew 77.2 ps on sign-off parasitics
pme_lane_8r,pme_lane,signoff,43.9,0,9.0,,,19260,record renewed by --only placement routing slack constrained exceptions on the working build of d369f48
catawba_pme_8r,catawba_pme,signoff,42.8,0,9.3,,,112398,record renewed by --only placement routing slack constrained exceptions on the working build of d369f48
release_lane,pme_lane,signoff,43.9,0,9.0,,0,19260,release 1.0: clean make signoff of 31b4936 with the release bars: SIGNOFF PASS 29 checks
release_top,catawba_pme,signoff,42.8,0,9.3,,0,112398,release 1.0: clean make signoff of 31b4936 with the release bars: SIGNOFF PASS 30 checks; own checks pass (flat skew 77.2 ps)
catawba_pme_9,catawba_pme,signoff,42.8,0,9.3,,,112398,crossing exceptions on the handshake registers: --only slack exceptions constrained sdc clocks --record on the release 1.0 layout; 232 excepted endpoints in 28 exceptions (was 10994 in 20); shift setup +3153.7 ps at SS
pme_lane_9l1,pme_lane,grt,32.4,,,,,19260,noise cures off: the same layout as release 1.0 (25982 placed); no net into a block to buffer
pme_lane_9l2,pme_lane,grt,,,,,,19260,delay cells free for the whole flow: 24509 placed and 925 hold buffers but HB1xp67 on all 350 ports and 135 slew repeaters; rejected
pme_lane_9l3,pme_lane,grt,,,,,,19260,SRAM root fed two levels above the leaf's feed net: 25216 placed and 1495 hold buffers
pme_lane_9l4,pme_lane,grt,32.9,,,,,19260,placement keeps none of its trial repairs: 24634 placed; repeaters 891 (was 1496); 1769 hold buffers
pme_lane_9l7,pme_lane,grt,32.3,,,,,19260,l4 with delay cells for hold only and the SRAM root two levels up: 23646 placed and 646 hold buffers
pme_lane_9l8,pme_lane,grt,34.4,,,,,19260,l7 with the SRAM root three levels up: 23515 placed and 510 hold buffers; macros about 10 ps ahead of the registers at FF; kept
pme_lane_9r1,pme_lane,route,,,,2,,19260,l8 routed in the 148.608 um outline: 23515 placed at 48.7% utilization (band 49% to 51%); width cut by three 1.728 um periods
pme_lane_9r2,pme_lane,route,30.6,0,,0,0,18588,l8 routed in the 143.424 um outline: 23321 placed at 50.5% utilization; SLVT 4.9%; 466 hold buffers; kept
pme_lane_9s1,pme_lane,signoff,36.4,0,6.9,,0,18588,whole run on r2: 28 passed; record failed on the figures of release 1.0
pme_lane_9s2,pme_lane,signoff,36.4,0,6.9,,0,18588,whole run with --record on r2: SIGNOFF PASS 28 checks; rtl note 573 of 19541 compare points on random cycles; 53.13 mW
pme_lane_9lW,pme_lane,route,20.4,0,,,0,18588,r2 with a wire-length limit of 60 um in repair in place of strong drivers: 23843 placed (+522 on r2); rejected
pme_lane_9lV,pme_lane,route,36.8,0,,,0,18588,r2 with each driver over 30 um from its output buffer at x4 (131 drivers): 23417 placed; lo_ arcs of the timing model within 1.4 ps (r2: 15 arcs up to 16.3 ps off at SS); kept
pme_lane_9r5,pme_lane,signoff,40.9,0,9.4,,0,18588,whole run with --record on the working build with the drivers of lV: 27 passed; ir failed on VDD 0.862% (limit 0.8%) at clock buffers beside field macro 2; timing models within 1.4 ps
pme_lane_9lI1,pme_lane,route,32.6,0,,,0,18588,lV with M5 straps every 2.7 um: IR 0.468% VDD and 0.467% VSS; 23205 placed; kept
pme_lane_9lI2,pme_lane,route,32.8,0,,,0,18588,lV with the SRAM clock buffers 8 um off their macros (were 3 um): IR 0.696% VDD and 0.757% VSS; not kept
pme_lane_9r6,pme_lane,route,32.6,0,,0,0,18588,final build (flow of lI1): 23205 placed at 50.4% utilization; SLVT 5.5%; 536 hold buffers; 726 repeaters
pme_lane_9,pme_lane,signoff,37.3,0,8.3,,0,18588,whole run with --record on r6: SIGNOFF PASS 28 checks; IR 0.468% (VDD); rtl note 569 of 19541 compare points on random cycles; 53.06 mW
catawba_pme_10t1,catawba_pme,grt,,,,,,,noise cures off at global route only on the release placement: 6 buffers after global route (was 5331); 25434 placed
catawba_pme_10t2,catawba_pme,grt,,,,,,,noise cures off from the floorplan: 26838 placed; more placement repeaters and 2400 hold buffers
catawba_pme_10t3a,catawba_pme,grt,,,,,,,t2 with the outer lanes' nets held to M4-M7: 25456 placed
catawba_pme_10t4,catawba_pme,grt,18.7,,,,,,t3a with the delay cells for hold: 25208 placed
catawba_pme_10t5,catawba_pme,grt,29.0,,,,,,t4 and placement keeps none of its trial repairs: 24082 placed; -479 ps after the tree and 1927 buffers from the post-tree repair
catawba_pme_10t6,catawba_pme,grt,-83.0,,,,,,t5 without setup repair after the tree: 22878 placed; rejected
catawba_pme_10t8,catawba_pme,grt,,,,,,,test inputs' setup cut in the flow constraints: reset gate back at the centre; -114 ps after the tree; 1526 hold buffers after global route
catawba_pme_10t9,catawba_pme,grt,37.1,,,,,,t8 with setup and hold repaired on a trial global route after the tree: 23629 placed
catawba_pme_10r1,catawba_pme,route,,,,1,0,109217,flow of t5 routed on the 711.936 um die: 24547 placed; flat setup +5.2 ps and hold +4.0 ps at FF on flow parasitics
catawba_pme_10r1,catawba_pme,signoff,36.0,0,7.9,,0,109217,whole run on r1: 27 passed; electrical failed (spec_valid lost its port buffer) and levels and record; flat hold -3.6 ps at FF on field_data on sign-off parasitics
catawba_pme_10tB,catawba_pme,grt,,,,,,,narrower crossing exceptions (netlist 19158 cells) without the trial route: 25398 placed
catawba_pme_10tC,catawba_pme,grt,,,,,,,narrower exceptions with setup repair free to remove buffers: 24959 placed
catawba_pme_10tD,catawba_pme,grt,,,,,,,narrower exceptions without the lane clock delay buffers: 24664 placed
catawba_pme_10tE,catawba_pme,grt,,,,,,,narrower exceptions with neither the trial route nor the lane clock delay buffers: 25498 placed
catawba_pme_10r4,catawba_pme,route,45.2,0,,1,0,109217,flow of e20ec58 routed: 24800 placed (engine 118084); flat setup +30.6 ps and hold +8.5 ps at FF and skew 75.9 ps on flow parasitics
catawba_pme_10r4,catawba_pme,signoff,54.6,0,8.3,,0,109217,whole run with --record on r4: SIGNOFF PASS 29 checks; IR 0.92% (VDD); 248.58 mW; DRC on 231 of 1152 windows
catawba_pme_10r6,catawba_pme,route,51.0,0,,1,0,109217,r4 with 31 top drivers at x4 around lane r6: 23638 placed (engine 116458); 1675 hold buffers; flat setup +37.0 ps and hold +8.7 ps at FF and skew 60.0 ps on sign-off parasitics; SLVT 6.2% of the engine
catawba_pme_10,catawba_pme,signoff,50.2,0,8.6,,0,109217,whole run with --record on r6: SIGNOFF PASS 29 checks; IR 0.918% (VDD); 248.02 mW; DRC on 231 of 1152 windows
release11_lane,pme_lane,signoff,37.3,0,8.3,,0,18588,release 1.1: clean make signoff of fa0182d with the release bars: SIGNOFF PASS 29 checks; GDS equal to the working build's
release11_top,catawba_pme,signoff,50.2,0,8.6,,0,109217,release 1.1: clean make signoff of fa0182d with the release bars: SIGNOFF PASS 30 checks; own checks pass on a rerun (flat skew 60.0 ps)
eco1_s0,catawba_pme_eco1,route,43.2,0,10.1,,0,109217,stand-in RTL patch kept out of the project: the scripted stage to GDS in 2 min; 56 cone cells and 17 repair cells added and 23 removed; repair-step estimates
eco1_r1,catawba_pme_eco1,route,38.2,0,5.5,,0,109217,first RTL patch: 249 endpoints changed and 24 new; 609 cone cells and 221 repair cells added and 865 removed; sign-off slack electrical clocks placement routing PASS
last_plane_r11,catawba_pme,bench,,,,,,,last_plane run on the release 1.1 RTL: BENCH FAIL with field beat 0 offered after 512 spectrum beats (review E2)
eco1_r2,catawba_pme_eco1,route,26.4,0,5.8,,0,109217,final RTL patch: 618 cone cells and 255 repair cells added and 872 removed and none moved; GDS 2d5df598; flat setup +17.3 ps hold +6.0 ps at FF skew 56.8 ps
eco1_r2rec,catawba_pme_eco1,signoff,26.4,0,5.8,,0,109217,whole run with --record on r2: SIGNOFF PASS 30 checks; IR 0.918% (VDD); 248.21 mW; DRC on 231 of 1152 windows; 873 cells added
eco1_r3,catawba_pme_eco1,route,26.4,0,5.8,,0,109217,r2 rebuilt with the dead-cell sweep in a fixed order: the same GDS 2d5df598
eco1_drc_s2,catawba_pme_eco1,drc,,,,,0,,further DRC draw --seed 2 on the GDS 2d5df598: PASS; 231 clips on 221 distinct windows; 552310 stock markers
eco1_drc_s3,catawba_pme_eco1,drc,,,,,0,,further DRC draw --seed 3 on the GDS 2d5df598: PASS; 231 clips on 219 distinct windows; 553433 stock markers
eco1_drc_s4,catawba_pme_eco1,drc,,,,,0,,further DRC draw --seed 4 on the GDS 2d5df598: PASS; 231 clips on 221 distinct windows; 552646 stock markers
release12_lane,pme_lane,signoff,37.3,0,8.3,,0,18588,release 1.2: clean make signoff of ef227e6 with the release bars: SIGNOFF PASS 29 checks; GDS equal to release 1.1's
release12_top,catawba_pme,signoff,50.2,0,8.6,,0,109217,release 1.2: clean make signoff of ef227e6: SIGNOFF PASS 30 checks; GDS equal to release 1.1's
release12_eco1,catawba_pme_eco1,signoff,26.4,0,5.8,,0,109217,release 1.2: clean make signoff of ef227e6: SIGNOFF PASS 31 checks; GDS 2d5df598 as the working build; own checks pass (flat setup +21.1 ps hold +5.7 ps skew 60.5 ps)
xtalk1_lane,pme_lane,xtalk,-3.3,-3.7,-3.3,,,18588,crosstalk run 1 on release 1.2 (ef227e6): model (b) setup +10.9 ps hold FF -3.3 ps (2 ports); bound (a) setup +13.2 hold -25.3 ps (197); factor 1 +37.0/+8.7 ps; fails the rule
xtalk1_top,catawba_pme,xtalk,-156.7,-4653.0,-2.4,,,109217,crosstalk run 1: model (b) setup -156.7 ps (131) hold FF -2.4 ps (12); bound (a) -22.5 ps (21) / -22.1 ps (30); factor 1 +50.2/+8.7 ps; fails the rule
xtalk1_eco1,catawba_pme_eco1,xtalk,-257.1,-30812.8,-3.2,,,109217,crosstalk run 1: model (b) setup -257.1 ps (563) hold FF -3.2 ps (6); bound (a) -142.1 ps (191) / -33.1 ps (127); flat ECO (b) -180.1 / -2.1 ps; fails the rule
xtalk2_top,catawba_pme,trial,3.6,0,6.1,,,109217,repair trials under the model taken back: base top setup -172.1 to +3.6 ps with 68 cells and 404 resizes; hold FF -2.4 to +6.1 ps with 233 buffers; router's extraction
xtalk2_lane,pme_lane,trial,,,4.5,,,18588,repair trial under the model taken back: lane hold FF -4.2 to +4.5 ps with 64 hold buffers; router's extraction
xtalk2_eco1,catawba_pme_eco1,trial,-186.6,-61757.6,,,,109217,repair trial under the model taken back: ECO setup -312.0 to -186.6 ps after three rounds; not closable on its own routed database
xtalk3_stage,catawba_pme,trial,4.5,0,8.4,,0,109217,repair stage trial on a copy of the base top under the model with padding: (b) setup +4.5 ps hold FF +8.4 ps on sign-off's extraction; 575 hold buffers 504 resizes; 24224 placed; crosstalk check PASS on the copy; not signed off
xtalk4_eco_on_stage,catawba_pme_eco1,trial,-152.8,-23775.5,-1.7,,,109217,ECO 1 applied by its unchanged stage on the repaired base copy of run 3: (b) setup -152.8 ps (471; 377 crossbar) hold FF -1.7 ps (2); 618 cells added 253 repair; the ECO repair needs the model too; not signed off
xtalk4b_eco_aim_repair,catawba_pme_eco1,trial,-128.0,-11724.7,5.4,,,109217,as xtalk4_eco_on_stage with the ECO repair under the model: (b) setup -128.0 ps (190) hold +5.4 ps; factor 1 setup +7.8 ps; 846 repair cells so 1464 added over the goal of 1000; not signed off
xtalk5_lane,pme_lane,xtalk,21.4,0,9.5,,,18588,crosstalk run 5 at c5a8001: lane with its repair stage after routing; model (b) setup +21.4 ps hold FF +9.5 ps; factor 1 +50.1/+10.0 ps; 237 cells added; meets the rule
xtalk5_top,catawba_pme,xtalk,-40.4,-147.9,9.5,,,109217,crosstalk run 5 at c5a8001: base top with its repair stage; model (b) setup -40.4 ps (13) hold FF +9.5 ps; factor 1 +57.7/+10.3 ps; flat (b) setup -122.4 ps (10) hold +9.5 ps; fails the rule
xtalk5_eco1,catawba_pme_eco1,xtalk,-97.4,-3672.0,8.2,,,109217,crosstalk run 5 at c5a8001: ECO 1 applied again with its crosstalk step; model (b) setup -97.4 ps (94) hold FF +8.2 ps; flat ECO (b) -125.2/-3.7 ps; 968 cells added 2154 swapped to SLVT; fails the rule
release13_lane,pme_lane,signoff,50.2,0,10.0,,0,18588,release 1.3: clean make signoff of 4f20018 with the release bars: SIGNOFF PASS 28 checks (lock not applicable in that checkout; passed in a run of its own); GDS 3bf044e4 as the working build
release13_top,catawba_pme,signoff,58.7,0,10.3,,0,109217,release 1.3: clean make signoff of 4f20018: SIGNOFF PASS 29 checks (lock passed in a run of its own); GDS a45eb822 as the working build; crosstalk (b) setup -40.4 ps (13) hold +9.5 ps
release13_eco1,catawba_pme_eco1,signoff,45.3,0,9.9,,0,109217,release 1.3: clean make signoff of 4f20018: SIGNOFF PASS 31 checks; GDS f9d8c180 as the working build; own checks pass but xtalk-base and xtalk-eco1; (b) setup -97.4 ps (94); flat skew 74.8 ps
lane13_drc_s2,pme_lane,drc,,,,,0,,further DRC draw --seed 2 on the GDS 3bf044e4: PASS; 39 clips on 38 distinct windows; 24202 stock markers
lane13_drc_s3,pme_lane,drc,,,,,0,,further DRC draw --seed 3 on the GDS 3bf044e4: PASS; 39 clips on 39 distinct windows; 22791 stock markers
lane13_drc_s4,pme_lane,drc,,,,,0,,further DRC draw --seed 4 on the GDS 3bf044e4: PASS; 39 clips on 39 distinct windows; 24077 stock markers
top13_drc_s2,catawba_pme,drc,,,,,0,,further DRC draw --seed 2 on the GDS a45eb822: PASS; 231 clips on 221 distinct windows; 549940 stock markers
top13_drc_s3,catawba_pme,drc,,,,,0,,further DRC draw --seed 3 on the GDS a45eb822: PASS; 231 clips on 221 distinct windows; 550426 stock markers
top13_drc_s4,catawba_pme,drc,,,,,0,,further DRC draw --seed 4 on the GDS a45eb822: PASS; 231 clips on 222 distinct windows; 549486 stock markers
eco13_drc_s2,catawba_pme_eco1,drc,,,,,0,,further DRC draw --seed 2 on the GDS f9d8c180: PASS; 231 clips on 221 distinct windows; 553485 stock markers
eco13_drc_s3,catawba_pme_eco1,drc,,,,,0,,further DRC draw --seed 3 on the GDS f9d8c180: PASS; 231 clips on 220 distinct windows; 553374 stock markers
eco13_drc_s4,catawba_pme_eco1,drc,,,,,0,,further DRC draw --seed 4 on the GDS f9d8c180: PASS; 231 clips on 222 distinct windows; 552368 stock markers
xtalk6_lane,pme_lane,xtalk,21.4,0,9.5,,,18588,crosstalk run 6 at 41b7eea: lane rebuilt with the new scripts gives the release 1.3 GDS 3bf044e4; model (b) setup +21.4 ps hold FF +9.5 ps; factor 1 +50.1/+10.0 ps; meets the rule
xtalk6_top,catawba_pme,xtalk,18.3,0,7.2,,,109217,crosstalk run 6 at 41b7eea: top chains take lane pieces after own flops; post-route setup repair goes on past an unreachable worst end; tree -max_skew 25; model (b) setup +18.3 ps hold FF +7.2 ps; flat (b) +6.0/+7.1 ps; factor 1 +78.9/+10.5 ps; 24621 placed; meets the rule
xtalk6_eco1,catawba_pme_eco1,xtalk,-88.3,-5203.1,5.5,,,109217,crosstalk run 6 at 41b7eea: ECO 1 applied again on the new base top; model (b) setup -88.3 ps (132) hold FF +5.5 ps; flat ECO (b) -73.2 ps (76) / -6.6 ps (24); 998 cells added 901 removed 0 moved 179 swapped to SLVT; engine 118486; fails the rule
xtalk6_trial_skew50,catawba_pme,trial,10.8,0,9.3,,,109217,crosstalk run 6 trial: same scripts with -max_skew 50; router's extraction; 1406 hold buffers at the tree step and 2110 cells in the hold repair after routing; 26203 placed; not taken
top13b_drc_s2,catawba_pme,drc,,,,,0,,further DRC draw --seed 2 on the GDS 5aba5dc8: PASS; 231 windows; 548690 stock markers
eco13b_drc_s2,catawba_pme_eco1,drc,,,,,0,,further DRC draw --seed 2 on the GDS 6c63df37: PASS; 231 windows; 552461 stock markers
release13b,catawba_pme_eco1,release,52.3,0,8.5,,0,109217,second sign-off of release 1.3: make signoff at 41b7eea on a clean checkout; SIGNOFF PASS 29/30/31; GDS 3bf044e4 5aba5dc8 6c63df37 equal to the working build; own checks pass but xtalk-eco1
xtalk7_trial_clique,catawba_pme_eco1,trial,-57.0,,7.0,,,109217,crosstalk run 7 trial: ECO new cells first placed with each net weighing one in all; router's extraction; flat (b) -37.1 ps (4) / +2.5 ps; 618+304+286 cells; not taken
xtalk7_trial_kept,catawba_pme_eco1,trial,-93.2,,,,,109217,crosstalk run 7 trial: + base gates of changed registers kept where the new gate has their function (192 of 249); router's extraction; flat (b) setup -73.9 ps (12); 292+101+39 cells; not taken
xtalk7_trial_m60,catawba_pme_eco1,trial,-34.6,,,,,109217,crosstalk run 7 trial: + setup margin 60 ps before routing; router's extraction; flat (b) setup -49.6 ps (3); 292+140+34 cells; not taken
xtalk7_trial_m120,catawba_pme_eco1,trial,-41.3,,7.0,,,109217,crosstalk run 7 trial: + setup margin 120 ps; router's extraction; flat (b) -4.2 ps (1) / -7.0 ps (2); 292+182+31 cells; not taken
xtalk7_trial_open60,catawba_pme_eco1,trial,-37.0,,7.5,,,109217,crosstalk run 7 trial: + changed base nets open to repair and 25 ps input hold guard at margin 60; router's extraction; flat (b) -50.8 ps (3) / +3.0 ps; 292+192+59 cells; not taken
xtalk7_trial_open120,catawba_pme_eco1,trial,-35.3,,7.0,,,109217,crosstalk run 7 trial: same at margin 120; router's extraction; flat (b) +1.3 / +2.3 ps; 292+258+52 cells; not taken
xtalk7_trial_swaps60,catawba_pme_eco1,trial,-1.8,,6.9,,,109217,crosstalk run 7 trial: + register cones kept under signal swaps (212 of 249) at margin 60; router's extraction; flat (b) +1.2 / +2.5 ps; 256+175+144 cells; not taken
xtalk7_trial_swaps120,catawba_pme_eco1,trial,5.9,0,7.0,,,109217,crosstalk run 7 trial: same at margin 120 (first build of 2c681c5 and 70ae547); router's extraction; flat (b) +1.3 / +2.4 ps; 256+184+83 cells; three INVxp33 from the crosstalk step; superseded
xtalk7_eco1,catawba_pme_eco1,xtalk,9.4,0,7.2,,,109217,crosstalk run 7 at 76e0fb2 (ECO layout of b7143e6 with the dont-use list in its crosstalk step): model (b) setup +9.4 ps hold FF +7.2 ps; flat ECO (b) +3.8/+6.9 ps; factor 1 +78.8/+8.8 ps; 536 cells added 133 removed 0 moved 150 swapped to SLVT; engine 118792; meets the rule
eco1_16_record_a,catawba_pme_eco1,signoff,78.4,0,8.8,,0,109217,ECO's whole run of make record on the first build of this run (70ae547; three INVxp33 from the crosstalk step): SIGNOFF PASS 30 checks; 523 cells added; engine 118779; its release run at f47e4a6 was stopped for the dont-use fix
eco1_16_record,catawba_pme_eco1,signoff,78.4,0,8.8,,0,109217,ECO's whole run of make record on the working build of b7143e6: SIGNOFF PASS 30 checks (record written); 536 cells added; engine 118792; 248.61 mW
top13b_drc_s3,catawba_pme,drc,,,,,0,,further DRC draw --seed 3 on the GDS 5aba5dc8: PASS; 231 windows; 550100 stock markers
top13b_drc_s4,catawba_pme,drc,,,,,0,,further DRC draw --seed 4 on the GDS 5aba5dc8: PASS; 231 windows; 549217 stock markers; 471 distinct windows of 1152 with the record run's draw and seeds 2 and 3
ci17,catawba_pme,ci,,,,,,,CI (.ci/run) on a clean clone of 76e0fb2 with an empty HOME: 13 of 13 steps passed in 19 min beside the release run
eco13c_drc_s2,catawba_pme_eco1,drc,,,,,0,,further DRC draw --seed 2 on the GDS 5caeb969: PASS; 231 windows; 548764 stock markers
eco13c_drc_s3,catawba_pme_eco1,drc,,,,,0,,further DRC draw --seed 3 on the GDS 5caeb969: PASS; 231 windows; 550496 stock markers
eco13c_drc_s4,catawba_pme_eco1,drc,,,,,0,,further DRC draw --seed 4 on the GDS 5caeb969: PASS; 231 windows; 549692 stock markers; 471 distinct windows of 1152 with the record run's draw and seeds 2 and 3
release13c,catawba_pme_eco1,release,78.4,0,8.8,,0,109217,third sign-off of release 1.3: make signoff at 76e0fb2 on a clean checkout (98 min); SIGNOFF PASS 29/30/31; GDS 3bf044e4 5aba5dc8 5caeb969 equal to the working build; every own check passes including both crosstalk checks
spare1_s1_lane,pme_lane,route,,,,,,,"first lane with spare cells (abde00f): 10 clusters, 110 spare cells; 23,788 placed cells (23,442 in release 1.3); the repair after the tree took back its cone rebuild"
spare1_s1_top,catawba_pme,route,,,,,,,"first base top with spare cells (abde00f): 44 clusters, 488 spare cells; 25,169 placed cells (24,621 in release 1.3); crosstalk (b) on flow parasitics +8.2 / +8.4 ps, flat -1.74 ps on 7 endpoints"
spare1_s1_eco1,catawba_pme_eco1,route,,,,,,,"ECO 1 on the s1 base: 271 cone cells, 313 repair, 130 crosstalk, 152 removed, no spare touched; setup under (b) in the flow -6.5 ps; engine 120,883 placed cells against 120,000"
spare1_s1a_lane,pme_lane,route,,,,,,,"trial: clusters left where the first placement put them; 23,975 placed cells; not taken"
spare1_s2,catawba_pme,route,,,,,,,"trial: spare flops moved in their chains with the functional loads of the register before them, which broke 58 registers' logic; top setup -491 ps under (b) in the flow; discarded"
spare1_s3_lane,pme_lane,signoff,44.8,0,9.7,,0,18588,"spare flops moved in their chains by scan load only (d511718): 23,754 placed cells; SIGNOFF PASS 29"
spare1_s3_top,catawba_pme,signoff,85.6,0,10.4,,0,109217,"base top of s3: 27,136 placed cells (1,615 cells of setup repair under (b) after routing); 29 passed, record failed on cell area 4217.2 against 3889.6"
spare1_s3_eco1,catawba_pme_eco1,signoff,80.5,0,5.1,,0,109217,"ECO 1 on the s3 base: 271 cone cells, 379 repair, 64 crosstalk, 153 removed, no spare touched; setup under (b) in the flow -18.2 ps; 29 passed, failed goals (engine 122,713) and record"
spare1_s3d_lane,pme_lane,route,,,,,,,"trial: spare flops' clock pins left open after the second placement; 24,007 placed cells, so the clock does not explain the growth"
spare1_s4,catawba_pme,route,,,,,,,"SRAM clocks aligned to register leaves only (6288c94): layouts equal s3's (23,754 and 27,136 placed cells)"
eco2_1,catawba_pme_eco2,route,,,,,,,"ECO 2 on the s3 ECO 1: 37 spares used (10 nor2, 8 nand2, 7 inv, 5 aoi21, 4 oai21, 2 flop_clk, 1 flop_pclk), 84 nets routed anew, no cell added; EQUIVALENT; crosstalk (b) on flow parasitics -3.55 ps top, -3.39 ps flat"
xtalk8,catawba_pme_eco1,xtalk,,,,,,,"reading (c) on release 1.3's third sign-off build: hold misses at every level (flat ECO -45.8 ps on 491), most on port paths that cannot occur; see xtalk_8_clock.rst"
spare1_s5,catawba_pme,route,,,,,,,"crosstalk repair after routing held to the few-cell steps (faea673): lane GDS equal to s3's; base top 25,014 placed cells with 71 repair cells after routing (2,193 on s3); ECO 1 adds 257 cone cells, 402 repair, 132 crosstalk and removes 119; engine 120,702 against 120,000; ECO 1 setup under (b) in the flow -22.0 ps; taken"
rel14r_lane,pme_lane,signoff,44.8,0,9.7,,0,18588,"release 1.4 repairs (commit 4091862 flow, RTL of 4506b58): lane netlist and GDS unchanged (a04fbe19), 23,754 placed cells; SIGNOFF PASS 28"
rel14r_top,catawba_pme,signoff,88.3,0,10.6,,0,109217,"repaired base top, laid out again with the lane clock feeds on the clock layers: 18,736 synthesized and 24,730 placed cells, 27 setup and 744 hold cells of the crosstalk repair after routing; SIGNOFF PASS 29"
rel14r_eco1,catawba_pme_eco1,signoff,42.9,0,7.5,,0,109217,"ECO 1 on the repaired base: 520 cone cells, 456 repair, 146 crosstalk, 709 removed, no spare touched; SIGNOFF FAIL on goals: cells added 1,122 against 1,000, engine 120,159 against 120,000"
rel14r_eco2,catawba_pme_eco2,signoff,42.5,0,7.5,,0,109217,"ECO 2 on the repaired ECO 1: 36 spares rewired, spare_00_buf and spare_32_inv in the slew repair, 82 nets routed anew, long rewired nets on M4 to M7; no cell added, removed, moved or resized; SIGNOFF OPEN on the slew of four pins of eco1_net_25 (0.428 ns) and the engine count"
ci25,all,ci,,,,,,,"bash .ci/run on a clean clone of 352d97f with an empty HOME: 15 of 15 steps passed in about 26 minutes beside sign-off runs"
rel14m_lane,pme_lane,signoff,44.8,0,9.7,,0,18588,"release 1.4 ECO mends, sign-off again on the same lane (GDS a04fbe19, 23,754 placed cells); SIGNOFF PASS 28"
rel14m_top,catawba_pme,signoff,88.3,0,10.6,,0,109217,"release 1.4 ECO mends, sign-off again on the same base top (GDS 618d5f9c, 24,730 placed cells); SIGNOFF PASS 29"
rel14m_eco1,catawba_pme_eco1,signoff,87.6,0,7.4,,0,109217,"ECO 1 with searched swaps, held handshake selects and its crosstalk repair at an area price of 81 (stages of 734e367): 227 cone cells, 197 repair, 181 crosstalk, 105 removed, 605 added; 25,230 placed cells; SIGNOFF OPEN on the engine count, 120,246 against 120,000"
ci26,all,ci,,,,,,,"bash .ci/run on a clean clone of 974e448 with an empty HOME: 15 of 15 steps passed in about 23 minutes beside sign-off runs"
rel14m_eco2,catawba_pme_eco2,signoff,86.8,0,7.4,,0,109217,"ECO 2 on the mended ECO 1 (stage of 734e367): rdata_q[5] keeps its gates with three leaf pins rewired, 36 spares in the patch and spare_00_buf in the slew repair, 77 nets routed anew, no cell left without a sink; no cell added, removed, moved or resized; SIGNOFF OPEN on the engine count, 120,246 against 120,000"
ci37,all,ci,,,,,,,"bash .ci/run on a clean clone of d97d143 with an empty HOME, reset_read in the bench runs: 15 of 15 steps passed in about 12 minutes"
