name,figure,value
catawba_pme,bench_step_cycles,2334
catawba_pme,cell_area_um2,3915.93
catawba_pme,core_area_um2,109183
catawba_pme,die_area_um2,109217
catawba_pme,excepted_endpoints,232
catawba_pme,exceptions,28
catawba_pme,hold_slack_ns,0.008486
catawba_pme,max_delays_ns,30.952
catawba_pme,period_ns,0.952
catawba_pme,power_mw,248.901
catawba_pme,setup_slack_ns,0.073788
catawba_pme,synth_cells,19151
catawba_pme,timed_endpoints,29718
catawba_pme,wire_length_um,464229
catawba_pme_eco1,bench_step_cycles,2334
catawba_pme_eco1,cell_area_um2,3970.31
catawba_pme_eco1,core_area_um2,109183
catawba_pme_eco1,die_area_um2,109217
catawba_pme_eco1,engine_placed_cells,120702
catawba_pme_eco1,excepted_endpoints,240
catawba_pme_eco1,exceptions,28
catawba_pme_eco1,hold_slack_ns,0.004171
catawba_pme_eco1,max_delays_ns,30.952
catawba_pme_eco1,period_ns,0.952
catawba_pme_eco1,power_mw,248.984
catawba_pme_eco1,setup_slack_ns,0.074477
catawba_pme_eco1,synth_cells,19003
catawba_pme_eco1,timed_endpoints,29835
catawba_pme_eco1,wire_length_um,472992
catawba_pme_eco2,bench_step_cycles,2334
catawba_pme_eco2,cell_area_um2,3970.31
catawba_pme_eco2,core_area_um2,109183
catawba_pme_eco2,die_area_um2,109217
catawba_pme_eco2,engine_placed_cells,120702
catawba_pme_eco2,excepted_endpoints,244
catawba_pme_eco2,exceptions,28
catawba_pme_eco2,hold_slack_ns,0.004171
catawba_pme_eco2,max_delays_ns,30.952
catawba_pme_eco2,period_ns,0.952
catawba_pme_eco2,power_mw,248.986
catawba_pme_eco2,setup_slack_ns,0.074472
catawba_pme_eco2,synth_cells,18948
catawba_pme_eco2,timed_endpoints,29841
catawba_pme_eco2,wire_length_um,474633
pme_lane,bench_step_cycles,2334
pme_lane,cell_area_um2,4216.64
pme_lane,core_area_um2,18002.7
pme_lane,die_area_um2,18587.8
pme_lane,excepted_endpoints,0
pme_lane,exceptions,1
pme_lane,hold_slack_ns,0.010004
pme_lane,period_ns,0.952
pme_lane,power_mw,53.0597
pme_lane,setup_slack_ns,0.050184
pme_lane,synth_cells,21458
pme_lane,timed_endpoints,33018
pme_lane,wire_length_um,240655
