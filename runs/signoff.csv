name,figure,value,check,verdict,failing,commit
timc,bench_latency_cycles,12,bench,OPEN,antenna:open electrical:open slack:open,af07937bae06-dirty
timc,bench_samples_per_cycle,4,bench,OPEN,antenna:open electrical:open slack:open,af07937bae06-dirty
timc,cell_area_um2,822772,placement,OPEN,antenna:open electrical:open slack:open,af07937bae06-dirty
timc,core_area_um2,5.11157e+06,placement,OPEN,antenna:open electrical:open slack:open,af07937bae06-dirty
timc,die_area_um2,5.20151e+06,placement,OPEN,antenna:open electrical:open slack:open,af07937bae06-dirty
timc,excepted_endpoints,6,exceptions,OPEN,antenna:open electrical:open slack:open,af07937bae06-dirty
timc,exceptions,8,exceptions,OPEN,antenna:open electrical:open slack:open,af07937bae06-dirty
timc,hold_slack_ns,0.03594,slack,OPEN,antenna:open electrical:open slack:open,af07937bae06-dirty
timc,max_delays_ns,5,exceptions,OPEN,antenna:open electrical:open slack:open,af07937bae06-dirty
timc,period_ns,7.2727,slack,OPEN,antenna:open electrical:open slack:open,af07937bae06-dirty
timc,power_mw,211.368,power,OPEN,antenna:open electrical:open slack:open,af07937bae06-dirty
timc,setup_slack_ns,-0.529192,slack,OPEN,antenna:open electrical:open slack:open,af07937bae06-dirty
timc,synth_cells,69598,size,OPEN,antenna:open electrical:open slack:open,af07937bae06-dirty
timc,timed_endpoints,32182,constrained,OPEN,antenna:open electrical:open slack:open,af07937bae06-dirty
timc,wire_length_um,3.33734e+06,routing,OPEN,antenna:open electrical:open slack:open,af07937bae06-dirty
timc_lane,bench_latency_cycles,12,bench,PASS,,af07937bae06-dirty
timc_lane,bench_samples_per_cycle,4,bench,PASS,,af07937bae06-dirty
timc_lane,cell_area_um2,357558,placement,PASS,,af07937bae06-dirty
timc_lane,core_area_um2,835486,placement,PASS,,af07937bae06-dirty
timc_lane,die_area_um2,856887,placement,PASS,,af07937bae06-dirty
timc_lane,excepted_endpoints,180,exceptions,PASS,,af07937bae06-dirty
timc_lane,exceptions,8,exceptions,PASS,,af07937bae06-dirty
timc_lane,hold_slack_ns,0.081553,slack,PASS,,af07937bae06-dirty
timc_lane,multicycles,3,exceptions,PASS,,af07937bae06-dirty
timc_lane,period_ns,7.2727,slack,PASS,,af07937bae06-dirty
timc_lane,power_mw,29.0669,power,PASS,,af07937bae06-dirty
timc_lane,setup_slack_ns,0.06185,slack,PASS,,af07937bae06-dirty
timc_lane,synth_cells,22035,size,PASS,,af07937bae06-dirty
timc_lane,timed_endpoints,12891,constrained,PASS,,af07937bae06-dirty
timc_lane,wire_length_um,1.05922e+06,routing,PASS,,af07937bae06-dirty
