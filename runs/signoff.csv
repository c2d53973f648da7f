name,figure,value
lampung_bist,bench_full_load_end_ns,22228
lampung_bist,bench_full_load_start_ns,10972
lampung_bist,bench_page_cycles,128
lampung_bist,bench_retry_cycles,8
lampung_bist,cell_area_um2,1.62313e+06
lampung_bist,core_area_um2,4.64168e+06
lampung_bist,die_area_um2,4.74195e+06
lampung_bist,excepted_endpoints,8608
lampung_bist,exceptions,13
lampung_bist,hold_slack_ns,0.059919
lampung_bist,max_delays_ns,68
lampung_bist,multicycles,3
lampung_bist,period_ns,8
lampung_bist,power_mw,132.71
lampung_bist,setup_slack_ns,0.653023
lampung_bist,synth_cells,81739
lampung_bist,timed_endpoints,91588
lampung_bist,wire_length_um,5.60832e+06
lampung_bist-eco1,bench_full_load_end_ns,22228
lampung_bist-eco1,bench_full_load_start_ns,10972
lampung_bist-eco1,bench_page_cycles,128
lampung_bist-eco1,bench_retry_cycles,8
lampung_bist-eco1,cell_area_um2,1.58934e+06
lampung_bist-eco1,core_area_um2,4.64168e+06
lampung_bist-eco1,die_area_um2,4.74195e+06
lampung_bist-eco1,excepted_endpoints,8568
lampung_bist-eco1,exceptions,13
lampung_bist-eco1,hold_slack_ns,0.060036
lampung_bist-eco1,max_delays_ns,68
lampung_bist-eco1,multicycles,3
lampung_bist-eco1,period_ns,8
lampung_bist-eco1,power_mw,129.45
lampung_bist-eco1,setup_slack_ns,0.804867
lampung_bist-eco1,synth_cells,80545
lampung_bist-eco1,timed_endpoints,90317
lampung_bist-eco1,wire_length_um,5.54248e+06
lampung_bist-final,bench_full_load_end_ns,22228
lampung_bist-final,bench_full_load_start_ns,10972
lampung_bist-final,bench_page_cycles,128
lampung_bist-final,bench_retry_cycles,8
lampung_bist-final,cell_area_um2,1.59523e+06
lampung_bist-final,core_area_um2,4.64168e+06
lampung_bist-final,die_area_um2,4.74195e+06
lampung_bist-final,excepted_endpoints,8796
lampung_bist-final,exceptions,13
lampung_bist-final,hold_slack_ns,0.06004
lampung_bist-final,max_delays_ns,68
lampung_bist-final,multicycles,3
lampung_bist-final,period_ns,8
lampung_bist-final,power_mw,129.768
lampung_bist-final,setup_slack_ns,0.159705
lampung_bist-final,synth_cells,80923
lampung_bist-final,timed_endpoints,90711
lampung_bist-final,wire_length_um,5.60452e+06
lampung_bist_150,bench_full_load_end_ns,20095
lampung_bist_150,bench_full_load_start_ns,10716
lampung_bist_150,bench_page_cycles,128
lampung_bist_150,bench_retry_cycles,8
lampung_bist_150,cell_area_um2,1.61539e+06
lampung_bist_150,core_area_um2,4.64168e+06
lampung_bist_150,die_area_um2,4.74195e+06
lampung_bist_150,excepted_endpoints,8844
lampung_bist_150,exceptions,13
lampung_bist_150,hold_slack_ns,0.047422
lampung_bist_150,max_delays_ns,66.666
lampung_bist_150,multicycles,3
lampung_bist_150,period_ns,6.666
lampung_bist_150,power_mw,157.167
lampung_bist_150,setup_slack_ns,0.230283
lampung_bist_150,synth_cells,81302
lampung_bist_150,timed_endpoints,90819
lampung_bist_150,wire_length_um,5.64888e+06
