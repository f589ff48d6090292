name,figure,value,check,verdict,failing,commit
timc,bench_latency_cycles,12,bench,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,157e6a22eedb-dirty
timc,bench_samples_per_cycle,4,bench,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,157e6a22eedb-dirty
timc,cell_area_um2,827138,placement,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,157e6a22eedb-dirty
timc,core_area_um2,5.11157e+06,placement,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,157e6a22eedb-dirty
timc,die_area_um2,5.20151e+06,placement,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,157e6a22eedb-dirty
timc,excepted_endpoints,6,exceptions,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,157e6a22eedb-dirty
timc,exceptions,8,exceptions,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,157e6a22eedb-dirty
timc,hold_slack_ns,-0.028691,slack,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,157e6a22eedb-dirty
timc,max_delays_ns,5,exceptions,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,157e6a22eedb-dirty
timc,period_ns,7.2727,slack,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,157e6a22eedb-dirty
timc,power_mw,214.987,power,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,157e6a22eedb-dirty
timc,setup_slack_ns,-3.57737,slack,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,157e6a22eedb-dirty
timc,synth_cells,69724,size,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,157e6a22eedb-dirty
timc,timed_endpoints,32182,constrained,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,157e6a22eedb-dirty
timc,wire_length_um,4.24206e+06,routing,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,157e6a22eedb-dirty
timc_lane,bench_latency_cycles,12,bench,PASS,,157e6a22eedb-dirty
timc_lane,bench_samples_per_cycle,4,bench,PASS,,157e6a22eedb-dirty
timc_lane,cell_area_um2,357558,placement,PASS,,157e6a22eedb-dirty
timc_lane,core_area_um2,835486,placement,PASS,,157e6a22eedb-dirty
timc_lane,die_area_um2,856887,placement,PASS,,157e6a22eedb-dirty
timc_lane,excepted_endpoints,180,exceptions,PASS,,157e6a22eedb-dirty
timc_lane,exceptions,8,exceptions,PASS,,157e6a22eedb-dirty
timc_lane,hold_slack_ns,0.081553,slack,PASS,,157e6a22eedb-dirty
timc_lane,multicycles,3,exceptions,PASS,,157e6a22eedb-dirty
timc_lane,period_ns,7.2727,slack,PASS,,157e6a22eedb-dirty
timc_lane,power_mw,29.0669,power,PASS,,157e6a22eedb-dirty
timc_lane,setup_slack_ns,0.06185,slack,PASS,,157e6a22eedb-dirty
timc_lane,synth_cells,22035,size,PASS,,157e6a22eedb-dirty
timc_lane,timed_endpoints,12891,constrained,PASS,,157e6a22eedb-dirty
timc_lane,wire_length_um,1.05922e+06,routing,PASS,,157e6a22eedb-dirty
