name,figure,value
catawba_pme,bench_step_cycles,2334
catawba_pme,cell_area_um2,3887.76
catawba_pme,core_area_um2,109183
catawba_pme,die_area_um2,109217
catawba_pme,excepted_endpoints,232
catawba_pme,exceptions,28
catawba_pme,hold_slack_ns,0.010621
catawba_pme,max_delays_ns,30.952
catawba_pme,period_ns,0.952
catawba_pme,power_mw,248.965
catawba_pme,setup_slack_ns,0.088283
catawba_pme,synth_cells,18736
catawba_pme,timed_endpoints,29718
catawba_pme,wire_length_um,461896
catawba_pme_eco1,bench_step_cycles,2334
catawba_pme_eco1,cell_area_um2,3946.88
catawba_pme_eco1,core_area_um2,109183
catawba_pme_eco1,die_area_um2,109217
catawba_pme_eco1,engine_placed_cells,120246
catawba_pme_eco1,excepted_endpoints,240
catawba_pme_eco1,exceptions,28
catawba_pme_eco1,hold_slack_ns,0.007386
catawba_pme_eco1,max_delays_ns,30.952
catawba_pme_eco1,period_ns,0.952
catawba_pme_eco1,power_mw,249.057
catawba_pme_eco1,setup_slack_ns,0.087559
catawba_pme_eco1,synth_cells,19096
catawba_pme_eco1,timed_endpoints,29835
catawba_pme_eco1,wire_length_um,469597
catawba_pme_eco2,bench_step_cycles,2334
catawba_pme_eco2,cell_area_um2,3946.88
catawba_pme_eco2,core_area_um2,109183
catawba_pme_eco2,die_area_um2,109217
catawba_pme_eco2,engine_placed_cells,120246
catawba_pme_eco2,excepted_endpoints,244
catawba_pme_eco2,exceptions,28
catawba_pme_eco2,hold_slack_ns,0.007386
catawba_pme_eco2,max_delays_ns,30.952
catawba_pme_eco2,period_ns,0.952
catawba_pme_eco2,power_mw,249.059
catawba_pme_eco2,setup_slack_ns,0.086822
catawba_pme_eco2,synth_cells,19194
catawba_pme_eco2,timed_endpoints,29841
catawba_pme_eco2,wire_length_um,471006
pme_lane,bench_step_cycles,2334
pme_lane,cell_area_um2,4241.16
pme_lane,core_area_um2,18002.7
pme_lane,die_area_um2,18587.8
pme_lane,excepted_endpoints,0
pme_lane,exceptions,1
pme_lane,hold_slack_ns,0.00974
pme_lane,period_ns,0.952
pme_lane,power_mw,53.1574
pme_lane,setup_slack_ns,0.044805
pme_lane,synth_cells,21458
pme_lane,timed_endpoints,33048
pme_lane,wire_length_um,240968
