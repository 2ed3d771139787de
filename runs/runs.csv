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
