name,figure,value
cma_eq,bench_carrier_ksps,130.2
cma_eq,bench_latency_symbols,3
cma_eq,cell_area_um2,455374
cma_eq,core_area_um2,6.45341e+06
cma_eq,die_area_um2,6.56057e+06
cma_eq,excepted_endpoints,2365
cma_eq,exceptions,11
cma_eq,hold_slack_ns,0.096809
cma_eq,max_delays_ns,94.9995
cma_eq,period_ns,13.333
cma_eq,power_mw,104.529
cma_eq,setup_slack_ns,1.55798
cma_eq,synth_cells,36097
cma_eq,timed_endpoints,29619
cma_eq,wire_length_um,2.67114e+06
cma_eq-1.1,bench_carrier_ksps,130.2
cma_eq-1.1,bench_latency_symbols,3
cma_eq-1.1,cell_area_um2,459846
cma_eq-1.1,core_area_um2,6.45341e+06
cma_eq-1.1,die_area_um2,6.56057e+06
cma_eq-1.1,excepted_endpoints,2433
cma_eq-1.1,exceptions,11
cma_eq-1.1,hold_slack_ns,0.096809
cma_eq-1.1,max_delays_ns,94.9995
cma_eq-1.1,period_ns,13.333
cma_eq-1.1,power_mw,104.635
cma_eq-1.1,setup_slack_ns,0.764306
cma_eq-1.1,synth_cells,36547
cma_eq-1.1,timed_endpoints,29827
cma_eq-1.1,wire_length_um,2.73002e+06
