name,figure,value
ncd,bench_decode_start_ns,47320
ncd,bench_macs_per_kcycle,53632
ncd,cell_area_um2,25728.1
ncd,core_area_um2,173017
ncd,die_area_um2,174861
ncd,excepted_endpoints,26936
ncd,exceptions,10
ncd,hold_slack_ns,0.007662
ncd,max_delays_ns,12.689
ncd,multicycles,3
ncd,period_ns,0.689
ncd,power_mw,418.722
ncd,setup_slack_ns,0.021247
ncd,synth_cells,101394
ncd,timed_endpoints,140906
ncd,wire_length_um,1.80884e+06
ncd_eco1,bench_decode_start_ns,47320
ncd_eco1,bench_macs_per_kcycle,53632
ncd_eco1,cell_area_um2,26479.3
ncd_eco1,core_area_um2,173017
ncd_eco1,die_area_um2,174861
ncd_eco1,excepted_endpoints,27030
ncd_eco1,exceptions,10
ncd_eco1,hold_slack_ns,0.001605
ncd_eco1,max_delays_ns,12.689
ncd_eco1,multicycles,3
ncd_eco1,period_ns,0.689
ncd_eco1,power_mw,419.399
ncd_eco1,setup_slack_ns,0.008096
ncd_eco1,synth_cells,103652
ncd_eco1,timed_endpoints,143688
ncd_eco1,wire_length_um,1.88549e+06
