name,figure,value
rem,bench_layer_cycles,821
rem,bench_symbol_cycles,13239
rem,bench_underflow_cycles,0
rem,cell_area_um2,11154.7
rem,core_area_um2,33034.2
rem,die_area_um2,33872.8
rem,excepted_endpoints,2680
rem,exceptions,16
rem,hold_slack_ns,0.008012
rem,max_delays_ns,10.904
rem,period_ns,0.904
rem,power_mw,162.916
rem,setup_slack_ns,0.023069
rem,synth_cells,57098
rem,timed_endpoints,70128
rem,wire_length_um,482278
