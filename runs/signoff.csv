name,figure,value
wolin_mxb,bench_reads_per_cycle,2.587
wolin_mxb,cell_area_um2,30364.5
wolin_mxb,core_area_um2,147734
wolin_mxb,die_area_um2,151191
wolin_mxb,excepted_endpoints,68
wolin_mxb,exceptions,14
wolin_mxb,hold_slack_ns,0.013719
wolin_mxb,max_delays_ns,0.833
wolin_mxb,period_ns,0.833
wolin_mxb,power_mw,235.265
wolin_mxb,setup_slack_ns,1.7e-05
wolin_mxb,synth_cells,147308
wolin_mxb,timed_endpoints,162928
wolin_mxb,wire_length_um,4.13273e+06
