name,figure,value
cma_eq,bench_carrier_ksps,130.2
cma_eq,bench_latency_symbols,3
cma_eq,cell_area_um2,456951
cma_eq,core_area_um2,6.45341e+06
cma_eq,die_area_um2,6.56057e+06
cma_eq,excepted_endpoints,2479
cma_eq,exceptions,11
cma_eq,hold_slack_ns,0.109982
cma_eq,max_delays_ns,94.9995
cma_eq,period_ns,13.333
cma_eq,power_mw,86.5672
cma_eq,setup_slack_ns,1.76839
cma_eq,synth_cells,36643
cma_eq,timed_endpoints,29913
cma_eq,wire_length_um,2.68194e+06
