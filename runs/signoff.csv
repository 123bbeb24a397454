name,figure,value
ncd,bench_decode_start_ns,47320
ncd,bench_macs_per_kcycle,53632
ncd,cell_area_um2,28691.3
ncd,core_area_um2,173017
ncd,die_area_um2,174861
ncd,excepted_endpoints,26924
ncd,exceptions,10
ncd,hold_slack_ns,0.006354
ncd,max_delays_ns,12.689
ncd,multicycles,3
ncd,period_ns,0.689
ncd,power_mw,428.103
ncd,setup_slack_ns,0.020639
ncd,synth_cells,105751
ncd,timed_endpoints,139813
ncd,wire_length_um,1.74941e+06
