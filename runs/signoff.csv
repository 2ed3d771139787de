name,figure,value
pme_lane,bench_step_cycles,2334
pme_lane,cell_area_um2,4642.72
pme_lane,core_area_um2,20204.8
pme_lane,die_area_um2,20827.2
pme_lane,excepted_endpoints,0
pme_lane,exceptions,2
pme_lane,hold_slack_ns,0.008627
pme_lane,period_ns,0.952
pme_lane,power_mw,53.5965
pme_lane,setup_slack_ns,0.045365
pme_lane,synth_cells,21651
pme_lane,timed_endpoints,26732
pme_lane,wire_length_um,259304
