name,figure,value
catawba_pme,bench_step_cycles,2334
catawba_pme,cell_area_um2,4421.73
catawba_pme,core_area_um2,112363
catawba_pme,die_area_um2,112398
catawba_pme,excepted_endpoints,232
catawba_pme,exceptions,28
catawba_pme,hold_slack_ns,0.009284
catawba_pme,max_delays_ns,30.952
catawba_pme,period_ns,0.952
catawba_pme,power_mw,251.345
catawba_pme,setup_slack_ns,0.042832
catawba_pme,synth_cells,18971
catawba_pme,timed_endpoints,29574
catawba_pme,wire_length_um,471697
pme_lane,bench_step_cycles,2334
pme_lane,cell_area_um2,4425.04
pme_lane,core_area_um2,18663.3
pme_lane,die_area_um2,19259.6
pme_lane,excepted_endpoints,0
pme_lane,exceptions,1
pme_lane,hold_slack_ns,0.009008
pme_lane,period_ns,0.952
pme_lane,power_mw,53.5368
pme_lane,setup_slack_ns,0.04385
pme_lane,synth_cells,21458
pme_lane,timed_endpoints,33018
pme_lane,wire_length_um,252951
