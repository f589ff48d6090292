name,figure,value
timc_lane,bench_latency_cycles,12
timc_lane,bench_samples_per_cycle,4
timc_lane,cell_area_um2,357457
timc_lane,core_area_um2,835486
timc_lane,die_area_um2,856887
timc_lane,excepted_endpoints,180
timc_lane,exceptions,8
timc_lane,hold_slack_ns,0.081687
timc_lane,multicycles,3
timc_lane,period_ns,7.2727
timc_lane,power_mw,29.1543
timc_lane,setup_slack_ns,0.157834
timc_lane,synth_cells,22035
timc_lane,timed_endpoints,12891
timc_lane,wire_length_um,1.05923e+06
