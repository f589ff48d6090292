name,figure,value,check,verdict,failing,commit
timc,bench_latency_cycles,12,bench,FAIL,antenna:open drc:open electrical:open lvs:open macros:open record routing:open rtl:open slack:open,6200721b1c59-dirty
timc,bench_samples_per_cycle,4,bench,FAIL,antenna:open drc:open electrical:open lvs:open macros:open record routing:open rtl:open slack:open,6200721b1c59-dirty
timc,cell_area_um2,824178,placement,FAIL,antenna:open drc:open electrical:open lvs:open macros:open record routing:open rtl:open slack:open,6200721b1c59-dirty
timc,core_area_um2,5.11157e+06,placement,FAIL,antenna:open drc:open electrical:open lvs:open macros:open record routing:open rtl:open slack:open,6200721b1c59-dirty
timc,die_area_um2,5.20151e+06,placement,FAIL,antenna:open drc:open electrical:open lvs:open macros:open record routing:open rtl:open slack:open,6200721b1c59-dirty
timc,excepted_endpoints,6,exceptions,FAIL,antenna:open drc:open electrical:open lvs:open macros:open record routing:open rtl:open slack:open,6200721b1c59-dirty
timc,exceptions,8,exceptions,FAIL,antenna:open drc:open electrical:open lvs:open macros:open record routing:open rtl:open slack:open,6200721b1c59-dirty
timc,hold_slack_ns,-0.323522,slack,FAIL,antenna:open drc:open electrical:open lvs:open macros:open record routing:open rtl:open slack:open,6200721b1c59-dirty
timc,max_delays_ns,5,exceptions,FAIL,antenna:open drc:open electrical:open lvs:open macros:open record routing:open rtl:open slack:open,6200721b1c59-dirty
timc,period_ns,7.2727,slack,FAIL,antenna:open drc:open electrical:open lvs:open macros:open record routing:open rtl:open slack:open,6200721b1c59-dirty
timc,power_mw,214.896,power,FAIL,antenna:open drc:open electrical:open lvs:open macros:open record routing:open rtl:open slack:open,6200721b1c59-dirty
timc,setup_slack_ns,-3.80971,slack,FAIL,antenna:open drc:open electrical:open lvs:open macros:open record routing:open rtl:open slack:open,6200721b1c59-dirty
timc,synth_cells,69724,size,FAIL,antenna:open drc:open electrical:open lvs:open macros:open record routing:open rtl:open slack:open,6200721b1c59-dirty
timc,timed_endpoints,32182,constrained,FAIL,antenna:open drc:open electrical:open lvs:open macros:open record routing:open rtl:open slack:open,6200721b1c59-dirty
timc,wire_length_um,4.22668e+06,routing,FAIL,antenna:open drc:open electrical:open lvs:open macros:open record routing:open rtl:open slack:open,6200721b1c59-dirty
timc_lane,bench_latency_cycles,12,bench,PASS,,6200721b1c59-dirty
timc_lane,bench_samples_per_cycle,4,bench,PASS,,6200721b1c59-dirty
timc_lane,cell_area_um2,357558,placement,PASS,,6200721b1c59-dirty
timc_lane,core_area_um2,835486,placement,PASS,,6200721b1c59-dirty
timc_lane,die_area_um2,856887,placement,PASS,,6200721b1c59-dirty
timc_lane,excepted_endpoints,180,exceptions,PASS,,6200721b1c59-dirty
timc_lane,exceptions,8,exceptions,PASS,,6200721b1c59-dirty
timc_lane,hold_slack_ns,0.081553,slack,PASS,,6200721b1c59-dirty
timc_lane,multicycles,3,exceptions,PASS,,6200721b1c59-dirty
timc_lane,period_ns,7.2727,slack,PASS,,6200721b1c59-dirty
timc_lane,power_mw,29.0669,power,PASS,,6200721b1c59-dirty
timc_lane,setup_slack_ns,0.06185,slack,PASS,,6200721b1c59-dirty
timc_lane,synth_cells,22035,size,PASS,,6200721b1c59-dirty
timc_lane,timed_endpoints,12891,constrained,PASS,,6200721b1c59-dirty
timc_lane,wire_length_um,1.05922e+06,routing,PASS,,6200721b1c59-dirty
