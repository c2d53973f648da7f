name,figure,value
lampung_bist,bench_full_load_end_ns,22228
lampung_bist,bench_full_load_start_ns,10972
lampung_bist,bench_page_cycles,128
lampung_bist,bench_retry_cycles,8
lampung_bist,cell_area_um2,1.62309e+06
lampung_bist,core_area_um2,4.64168e+06
lampung_bist,die_area_um2,4.74195e+06
lampung_bist,excepted_endpoints,8608
lampung_bist,exceptions,13
lampung_bist,hold_slack_ns,0.035395
lampung_bist,max_delays_ns,68
lampung_bist,multicycles,3
lampung_bist,period_ns,8
lampung_bist,power_mw,132.716
lampung_bist,setup_slack_ns,0.964924
lampung_bist,synth_cells,81739
lampung_bist,timed_endpoints,91588
lampung_bist,wire_length_um,5.60847e+06
lampung_bist-eco1,bench_full_load_end_ns,22228
lampung_bist-eco1,bench_full_load_start_ns,10972
lampung_bist-eco1,bench_page_cycles,128
lampung_bist-eco1,bench_retry_cycles,8
lampung_bist-eco1,cell_area_um2,1.61599e+06
lampung_bist-eco1,core_area_um2,4.64168e+06
lampung_bist-eco1,die_area_um2,4.74195e+06
lampung_bist-eco1,excepted_endpoints,8618
lampung_bist-eco1,exceptions,13
lampung_bist-eco1,hold_slack_ns,0.064774
lampung_bist-eco1,max_delays_ns,68
lampung_bist-eco1,multicycles,3
lampung_bist-eco1,period_ns,8
lampung_bist-eco1,power_mw,131.055
lampung_bist-eco1,setup_slack_ns,0.951392
lampung_bist-eco1,synth_cells,81669
lampung_bist-eco1,timed_endpoints,91650
lampung_bist-eco1,wire_length_um,5.60509e+06
lampung_bist-final,bench_full_load_end_ns,22228
lampung_bist-final,bench_full_load_start_ns,10972
lampung_bist-final,bench_page_cycles,128
lampung_bist-final,bench_retry_cycles,8
lampung_bist-final,cell_area_um2,1.62918e+06
lampung_bist-final,core_area_um2,4.64168e+06
lampung_bist-final,die_area_um2,4.74195e+06
lampung_bist-final,excepted_endpoints,8858
lampung_bist-final,exceptions,13
lampung_bist-final,hold_slack_ns,0.053115
lampung_bist-final,max_delays_ns,68
lampung_bist-final,multicycles,3
lampung_bist-final,period_ns,8
lampung_bist-final,power_mw,134.441
lampung_bist-final,setup_slack_ns,1.12054
lampung_bist-final,synth_cells,82284
lampung_bist-final,timed_endpoints,92023
lampung_bist-final,wire_length_um,5.62747e+06
lampung_bist_150,bench_full_load_end_ns,20095
lampung_bist_150,bench_full_load_start_ns,10716
lampung_bist_150,bench_page_cycles,128
lampung_bist_150,bench_retry_cycles,8
lampung_bist_150,cell_area_um2,1.62687e+06
lampung_bist_150,core_area_um2,4.64168e+06
lampung_bist_150,die_area_um2,4.74195e+06
lampung_bist_150,excepted_endpoints,8900
lampung_bist_150,exceptions,13
lampung_bist_150,hold_slack_ns,0.065276
lampung_bist_150,max_delays_ns,66.666
lampung_bist_150,multicycles,3
lampung_bist_150,period_ns,6.666
lampung_bist_150,power_mw,156.575
lampung_bist_150,setup_slack_ns,0.425085
lampung_bist_150,synth_cells,82519
lampung_bist_150,timed_endpoints,92128
lampung_bist_150,wire_length_um,5.70972e+06
