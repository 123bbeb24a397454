name,figure,value
ncd,bench_decode_start_ns,47320
ncd,bench_macs_per_kcycle,53632
ncd,cell_area_um2,28546.2
ncd,core_area_um2,173017
ncd,die_area_um2,174861
ncd,excepted_endpoints,26924
ncd,exceptions,10
ncd,hold_slack_ns,0.003583
ncd,max_delays_ns,12.689
ncd,multicycles,3
ncd,period_ns,0.689
ncd,power_mw,426.939
ncd,setup_slack_ns,0.018764
ncd,synth_cells,105751
ncd,timed_endpoints,139813
ncd,wire_length_um,1.74514e+06
