name,figure,value,check,verdict,failing,commit
timc,bench_latency_cycles,12,bench,OPEN,antenna:open slack:open,35ecc04e4a9b
timc,bench_samples_per_cycle,4,bench,OPEN,antenna:open slack:open,35ecc04e4a9b
timc,cell_area_um2,827457,placement,OPEN,antenna:open slack:open,35ecc04e4a9b
timc,core_area_um2,5.11157e+06,placement,OPEN,antenna:open slack:open,35ecc04e4a9b
timc,die_area_um2,5.20151e+06,placement,OPEN,antenna:open slack:open,35ecc04e4a9b
timc,excepted_endpoints,6,exceptions,OPEN,antenna:open slack:open,35ecc04e4a9b
timc,exceptions,8,exceptions,OPEN,antenna:open slack:open,35ecc04e4a9b
timc,hold_slack_ns,0.017221,slack,OPEN,antenna:open slack:open,35ecc04e4a9b
timc,max_delays_ns,5,exceptions,OPEN,antenna:open slack:open,35ecc04e4a9b
timc,period_ns,7.2727,slack,OPEN,antenna:open slack:open,35ecc04e4a9b
timc,power_mw,211.634,power,OPEN,antenna:open slack:open,35ecc04e4a9b
timc,setup_slack_ns,-0.049941,slack,OPEN,antenna:open slack:open,35ecc04e4a9b
timc,synth_cells,69598,size,OPEN,antenna:open slack:open,35ecc04e4a9b
timc,timed_endpoints,32182,constrained,OPEN,antenna:open slack:open,35ecc04e4a9b
timc,wire_length_um,3.34321e+06,routing,OPEN,antenna:open slack:open,35ecc04e4a9b
timc_lane,bench_latency_cycles,12,bench,PASS,,35ecc04e4a9b
timc_lane,bench_samples_per_cycle,4,bench,PASS,,35ecc04e4a9b
timc_lane,cell_area_um2,357558,placement,PASS,,35ecc04e4a9b
timc_lane,core_area_um2,835486,placement,PASS,,35ecc04e4a9b
timc_lane,die_area_um2,856887,placement,PASS,,35ecc04e4a9b
timc_lane,excepted_endpoints,180,exceptions,PASS,,35ecc04e4a9b
timc_lane,exceptions,8,exceptions,PASS,,35ecc04e4a9b
timc_lane,hold_slack_ns,0.081553,slack,PASS,,35ecc04e4a9b
timc_lane,multicycles,3,exceptions,PASS,,35ecc04e4a9b
timc_lane,period_ns,7.2727,slack,PASS,,35ecc04e4a9b
timc_lane,power_mw,29.0669,power,PASS,,35ecc04e4a9b
timc_lane,setup_slack_ns,0.06185,slack,PASS,,35ecc04e4a9b
timc_lane,synth_cells,22035,size,PASS,,35ecc04e4a9b
timc_lane,timed_endpoints,12891,constrained,PASS,,35ecc04e4a9b
timc_lane,wire_length_um,1.05922e+06,routing,PASS,,35ecc04e4a9b
