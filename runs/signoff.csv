name,figure,value,check,verdict,failing,commit
timc,bench_latency_cycles,12,bench,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,e6bdef29f591
timc,bench_samples_per_cycle,4,bench,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,e6bdef29f591
timc,cell_area_um2,824501,placement,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,e6bdef29f591
timc,core_area_um2,5.11157e+06,placement,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,e6bdef29f591
timc,die_area_um2,5.20151e+06,placement,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,e6bdef29f591
timc,excepted_endpoints,6,exceptions,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,e6bdef29f591
timc,exceptions,8,exceptions,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,e6bdef29f591
timc,hold_slack_ns,0.029176,slack,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,e6bdef29f591
timc,max_delays_ns,5,exceptions,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,e6bdef29f591
timc,period_ns,7.2727,slack,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,e6bdef29f591
timc,power_mw,211.871,power,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,e6bdef29f591
timc,setup_slack_ns,-1.17959,slack,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,e6bdef29f591
timc,synth_cells,69724,size,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,e6bdef29f591
timc,timed_endpoints,32182,constrained,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,e6bdef29f591
timc,wire_length_um,3.36512e+06,routing,OPEN,antenna:open drc:open electrical:open lvs:open macros:open routing:open rtl:open slack:open,e6bdef29f591
timc_lane,bench_latency_cycles,12,bench,PASS,,e6bdef29f591
timc_lane,bench_samples_per_cycle,4,bench,PASS,,e6bdef29f591
timc_lane,cell_area_um2,357558,placement,PASS,,e6bdef29f591
timc_lane,core_area_um2,835486,placement,PASS,,e6bdef29f591
timc_lane,die_area_um2,856887,placement,PASS,,e6bdef29f591
timc_lane,excepted_endpoints,180,exceptions,PASS,,e6bdef29f591
timc_lane,exceptions,8,exceptions,PASS,,e6bdef29f591
timc_lane,hold_slack_ns,0.081553,slack,PASS,,e6bdef29f591
timc_lane,multicycles,3,exceptions,PASS,,e6bdef29f591
timc_lane,period_ns,7.2727,slack,PASS,,e6bdef29f591
timc_lane,power_mw,29.0669,power,PASS,,e6bdef29f591
timc_lane,setup_slack_ns,0.06185,slack,PASS,,e6bdef29f591
timc_lane,synth_cells,22035,size,PASS,,e6bdef29f591
timc_lane,timed_endpoints,12891,constrained,PASS,,e6bdef29f591
timc_lane,wire_length_um,1.05922e+06,routing,PASS,,e6bdef29f591
