name,figure,value
rem,bench_layer_cycles,821
rem,bench_symbol_cycles,13239
rem,bench_underflow_cycles,0
rem,cell_area_um2,11831.3
rem,core_area_um2,33034.2
rem,die_area_um2,33872.8
rem,excepted_endpoints,468
rem,exceptions,14
rem,hold_slack_ns,-0.006706
rem,max_delays_ns,0.904
rem,period_ns,0.904
rem,power_mw,163.309
rem,setup_slack_ns,-3.8023
rem,synth_cells,57034
rem,timed_endpoints,69895
rem,wire_length_um,536182
