name,figure,value
timc,bench_latency_cycles,12
timc,bench_samples_per_cycle,4
timc,cell_area_um2,819539
timc,core_area_um2,5.11157e+06
timc,die_area_um2,5.20151e+06
timc,excepted_endpoints,6
timc,exceptions,8
timc,hold_slack_ns,0.028479
timc,max_delays_ns,5
timc,period_ns,7.2727
timc,power_mw,210.832
timc,setup_slack_ns,-0.188292
timc,synth_cells,69724
timc,timed_endpoints,32182
timc,wire_length_um,3.33466e+06
timc_lane,bench_latency_cycles,12
timc_lane,bench_samples_per_cycle,4
timc_lane,cell_area_um2,357558
timc_lane,core_area_um2,835486
timc_lane,die_area_um2,856887
timc_lane,excepted_endpoints,180
timc_lane,exceptions,8
timc_lane,hold_slack_ns,0.081553
timc_lane,multicycles,3
timc_lane,period_ns,7.2727
timc_lane,power_mw,29.0669
timc_lane,setup_slack_ns,0.06185
timc_lane,synth_cells,22035
timc_lane,timed_endpoints,12891
timc_lane,wire_length_um,1.05922e+06
