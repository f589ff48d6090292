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
timc_lane,bench_latency_cycles,12,bench,PASS,,f10fd695dffc
timc_lane,bench_samples_per_cycle,4,bench,PASS,,f10fd695dffc
timc_lane,cell_area_um2,809391,placement,PASS,,f10fd695dffc
timc_lane,core_area_um2,1.68565e+06,placement,PASS,,f10fd695dffc
timc_lane,die_area_um2,1.71529e+06,placement,PASS,,f10fd695dffc
timc_lane,excepted_endpoints,180,exceptions,PASS,,f10fd695dffc
timc_lane,exceptions,8,exceptions,PASS,,f10fd695dffc
timc_lane,hold_slack_ns,0.080878,slack,PASS,,f10fd695dffc
timc_lane,multicycles,3,exceptions,PASS,,f10fd695dffc
timc_lane,period_ns,7.2727,slack,PASS,,f10fd695dffc
timc_lane,power_mw,57.3551,power,PASS,,f10fd695dffc
timc_lane,setup_slack_ns,0.071414,slack,PASS,,f10fd695dffc
timc_lane,synth_cells,98744,size,PASS,,f10fd695dffc
timc_lane,timed_endpoints,25053,constrained,PASS,,f10fd695dffc
timc_lane,wire_length_um,3.14118e+06,routing,PASS,,f10fd695dffc
