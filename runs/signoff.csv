name,figure,value
cma_eq,bench_carrier_ksps,130.2
cma_eq,bench_latency_symbols,3
cma_eq,cell_area_um2,481777
cma_eq,core_area_um2,5.34638e+06
cma_eq,die_area_um2,5.44404e+06
cma_eq,excepted_endpoints,2485
cma_eq,exceptions,11
cma_eq,hold_slack_ns,0.081386
cma_eq,max_delays_ns,94.9995
cma_eq,period_ns,13.333
cma_eq,power_mw,88.3715
cma_eq,setup_slack_ns,2.83202
cma_eq,synth_cells,41014
cma_eq,timed_endpoints,29979
cma_eq,wire_length_um,2.77433e+06
cma_eq_90,bench_carrier_ksps,156.3
cma_eq_90,bench_latency_symbols,3
cma_eq_90,cell_area_um2,481777
cma_eq_90,core_area_um2,5.34638e+06
cma_eq_90,die_area_um2,5.44404e+06
cma_eq_90,excepted_endpoints,2485
cma_eq_90,exceptions,11
cma_eq_90,hold_slack_ns,0.081386
cma_eq_90,max_delays_ns,91.6665
cma_eq_90,period_ns,11.111
cma_eq_90,power_mw,105.919
cma_eq_90,setup_slack_ns,0.61002
cma_eq_90,synth_cells,41014
cma_eq_90,timed_endpoints,29979
cma_eq_90,wire_length_um,2.77433e+06
