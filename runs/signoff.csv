name,figure,value,check,verdict,failing,commit
timc,bench_latency_cycles,12,bench,FAIL,antenna:open drc electrical:open lvs macros:open routing rtl:open slack:open,9109ff781880
timc,bench_samples_per_cycle,4,bench,FAIL,antenna:open drc electrical:open lvs macros:open routing rtl:open slack:open,9109ff781880
timc,cell_area_um2,819539,placement,FAIL,antenna:open drc electrical:open lvs macros:open routing rtl:open slack:open,9109ff781880
timc,core_area_um2,5.11157e+06,placement,FAIL,antenna:open drc electrical:open lvs macros:open routing rtl:open slack:open,9109ff781880
timc,die_area_um2,5.20151e+06,placement,FAIL,antenna:open drc electrical:open lvs macros:open routing rtl:open slack:open,9109ff781880
timc,excepted_endpoints,6,exceptions,FAIL,antenna:open drc electrical:open lvs macros:open routing rtl:open slack:open,9109ff781880
timc,exceptions,8,exceptions,FAIL,antenna:open drc electrical:open lvs macros:open routing rtl:open slack:open,9109ff781880
timc,hold_slack_ns,0.028479,slack,FAIL,antenna:open drc electrical:open lvs macros:open routing rtl:open slack:open,9109ff781880
timc,max_delays_ns,5,exceptions,FAIL,antenna:open drc electrical:open lvs macros:open routing rtl:open slack:open,9109ff781880
timc,period_ns,7.2727,slack,FAIL,antenna:open drc electrical:open lvs macros:open routing rtl:open slack:open,9109ff781880
timc,power_mw,210.832,power,FAIL,antenna:open drc electrical:open lvs macros:open routing rtl:open slack:open,9109ff781880
timc,setup_slack_ns,-0.188292,slack,FAIL,antenna:open drc electrical:open lvs macros:open routing rtl:open slack:open,9109ff781880
timc,synth_cells,69724,size,FAIL,antenna:open drc electrical:open lvs macros:open routing rtl:open slack:open,9109ff781880
timc,timed_endpoints,32182,constrained,FAIL,antenna:open drc electrical:open lvs macros:open routing rtl:open slack:open,9109ff781880
timc,wire_length_um,3.33466e+06,routing,FAIL,antenna:open drc electrical:open lvs macros:open routing rtl:open slack:open,9109ff781880
timc_lane,bench_latency_cycles,12,bench,PASS,,9109ff781880
timc_lane,bench_samples_per_cycle,4,bench,PASS,,9109ff781880
timc_lane,cell_area_um2,357558,placement,PASS,,9109ff781880
timc_lane,core_area_um2,835486,placement,PASS,,9109ff781880
timc_lane,die_area_um2,856887,placement,PASS,,9109ff781880
timc_lane,excepted_endpoints,180,exceptions,PASS,,9109ff781880
timc_lane,exceptions,8,exceptions,PASS,,9109ff781880
timc_lane,hold_slack_ns,0.081553,slack,PASS,,9109ff781880
timc_lane,multicycles,3,exceptions,PASS,,9109ff781880
timc_lane,period_ns,7.2727,slack,PASS,,9109ff781880
timc_lane,power_mw,29.0669,power,PASS,,9109ff781880
timc_lane,setup_slack_ns,0.06185,slack,PASS,,9109ff781880
timc_lane,synth_cells,22035,size,PASS,,9109ff781880
timc_lane,timed_endpoints,12891,constrained,PASS,,9109ff781880
timc_lane,wire_length_um,1.05922e+06,routing,PASS,,9109ff781880
