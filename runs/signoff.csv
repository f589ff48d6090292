name,figure,value,check,verdict,failing,commit
timc,bench_latency_cycles,12,bench,OPEN,antenna:open slack:open,0a0ee8b76bd1-dirty
timc,bench_samples_per_cycle,4,bench,OPEN,antenna:open slack:open,0a0ee8b76bd1-dirty
timc,cell_area_um2,826125,placement,OPEN,antenna:open slack:open,0a0ee8b76bd1-dirty
timc,core_area_um2,5.11157e+06,placement,OPEN,antenna:open slack:open,0a0ee8b76bd1-dirty
timc,die_area_um2,5.20151e+06,placement,OPEN,antenna:open slack:open,0a0ee8b76bd1-dirty
timc,excepted_endpoints,6,exceptions,OPEN,antenna:open slack:open,0a0ee8b76bd1-dirty
timc,exceptions,8,exceptions,OPEN,antenna:open slack:open,0a0ee8b76bd1-dirty
timc,hold_slack_ns,0.014469,slack,OPEN,antenna:open slack:open,0a0ee8b76bd1-dirty
timc,max_delays_ns,5,exceptions,OPEN,antenna:open slack:open,0a0ee8b76bd1-dirty
timc,period_ns,7.2727,slack,OPEN,antenna:open slack:open,0a0ee8b76bd1-dirty
timc,power_mw,211.591,power,OPEN,antenna:open slack:open,0a0ee8b76bd1-dirty
timc,setup_slack_ns,-0.362552,slack,OPEN,antenna:open slack:open,0a0ee8b76bd1-dirty
timc,synth_cells,69598,size,OPEN,antenna:open slack:open,0a0ee8b76bd1-dirty
timc,timed_endpoints,32182,constrained,OPEN,antenna:open slack:open,0a0ee8b76bd1-dirty
timc,wire_length_um,3.34233e+06,routing,OPEN,antenna:open slack:open,0a0ee8b76bd1-dirty
timc_lane,bench_latency_cycles,12,bench,PASS,,0a0ee8b76bd1-dirty
timc_lane,bench_samples_per_cycle,4,bench,PASS,,0a0ee8b76bd1-dirty
timc_lane,cell_area_um2,357558,placement,PASS,,0a0ee8b76bd1-dirty
timc_lane,core_area_um2,835486,placement,PASS,,0a0ee8b76bd1-dirty
timc_lane,die_area_um2,856887,placement,PASS,,0a0ee8b76bd1-dirty
timc_lane,excepted_endpoints,180,exceptions,PASS,,0a0ee8b76bd1-dirty
timc_lane,exceptions,8,exceptions,PASS,,0a0ee8b76bd1-dirty
timc_lane,hold_slack_ns,0.081553,slack,PASS,,0a0ee8b76bd1-dirty
timc_lane,multicycles,3,exceptions,PASS,,0a0ee8b76bd1-dirty
timc_lane,period_ns,7.2727,slack,PASS,,0a0ee8b76bd1-dirty
timc_lane,power_mw,29.0669,power,PASS,,0a0ee8b76bd1-dirty
timc_lane,setup_slack_ns,0.06185,slack,PASS,,0a0ee8b76bd1-dirty
timc_lane,synth_cells,22035,size,PASS,,0a0ee8b76bd1-dirty
timc_lane,timed_endpoints,12891,constrained,PASS,,0a0ee8b76bd1-dirty
timc_lane,wire_length_um,1.05922e+06,routing,PASS,,0a0ee8b76bd1-dirty
