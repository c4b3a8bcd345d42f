name,figure,value
wolin_mxb,bench_reads_per_cycle,2.611
wolin_mxb,cell_area_um2,32126.1
wolin_mxb,core_area_um2,147734
wolin_mxb,die_area_um2,151191
wolin_mxb,excepted_endpoints,64
wolin_mxb,exceptions,14
wolin_mxb,hold_slack_ns,0.010809
wolin_mxb,max_delays_ns,0.833
wolin_mxb,period_ns,0.833
wolin_mxb,power_mw,243.462
wolin_mxb,setup_slack_ns,0.001369
wolin_mxb,synth_cells,149920
wolin_mxb,timed_endpoints,162912
wolin_mxb,wire_length_um,4.41776e+06
