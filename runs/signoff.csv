name,figure,value
nisqually_ptd,bench_cycles,16384
nisqually_ptd,bench_dropped_words,0
nisqually_ptd,bench_port_gbps,5
nisqually_ptd,cell_area_um2,9117.6
nisqually_ptd,core_area_um2,34196.2
nisqually_ptd,die_area_um2,34999.7
nisqually_ptd,excepted_endpoints,348
nisqually_ptd,exceptions,34
nisqually_ptd,hold_slack_ns,0.00476
nisqually_ptd,max_delays_ns,3.85
nisqually_ptd,period_ns,1.25
nisqually_ptd,power_mw,86.0854
nisqually_ptd,setup_slack_ns,0.098507
nisqually_ptd,synth_cells,45617
nisqually_ptd,timed_endpoints,85859
nisqually_ptd,wire_length_um,569799
nisqually_ptd_1ghz,bench_cycles,20480
nisqually_ptd_1ghz,bench_dropped_words,0
nisqually_ptd_1ghz,bench_port_gbps,5
nisqually_ptd_1ghz,cell_area_um2,9235.22
nisqually_ptd_1ghz,core_area_um2,34196.2
nisqually_ptd_1ghz,die_area_um2,34999.7
nisqually_ptd_1ghz,excepted_endpoints,348
nisqually_ptd_1ghz,exceptions,34
nisqually_ptd_1ghz,hold_slack_ns,0.004618
nisqually_ptd_1ghz,max_delays_ns,3.4
nisqually_ptd_1ghz,period_ns,1
nisqually_ptd_1ghz,power_mw,104.552
nisqually_ptd_1ghz,setup_slack_ns,0.029647
nisqually_ptd_1ghz,synth_cells,45754
nisqually_ptd_1ghz,timed_endpoints,85859
nisqually_ptd_1ghz,wire_length_um,557215
nisqually_ptd_1ghz_lp,bench_cycles,20480
nisqually_ptd_1ghz_lp,bench_dropped_words,0
nisqually_ptd_1ghz_lp,bench_port_gbps,5
nisqually_ptd_1ghz_lp,cell_area_um2,9352.37
nisqually_ptd_1ghz_lp,core_area_um2,34196.2
nisqually_ptd_1ghz_lp,die_area_um2,34999.7
nisqually_ptd_1ghz_lp,excepted_endpoints,348
nisqually_ptd_1ghz_lp,exceptions,34
nisqually_ptd_1ghz_lp,hold_slack_ns,0.003979
nisqually_ptd_1ghz_lp,max_delays_ns,3.4
nisqually_ptd_1ghz_lp,period_ns,1
nisqually_ptd_1ghz_lp,power_mw,68.2909
nisqually_ptd_1ghz_lp,setup_slack_ns,0.037184
nisqually_ptd_1ghz_lp,synth_cells,46080
nisqually_ptd_1ghz_lp,timed_endpoints,86825
nisqually_ptd_1ghz_lp,wire_length_um,560750
nisqually_ptd_40core,bench_cycles,20480
nisqually_ptd_40core,bench_dropped_words,0
nisqually_ptd_40core,bench_port_gbps,5
nisqually_ptd_40core,cell_area_um2,9994.05
nisqually_ptd_40core,core_area_um2,38273.1
nisqually_ptd_40core,die_area_um2,39123.9
nisqually_ptd_40core,excepted_endpoints,348
nisqually_ptd_40core,exceptions,34
nisqually_ptd_40core,hold_slack_ns,0.004297
nisqually_ptd_40core,max_delays_ns,3.4
nisqually_ptd_40core,period_ns,1
nisqually_ptd_40core,power_mw,72.6564
nisqually_ptd_40core,setup_slack_ns,0.020845
nisqually_ptd_40core,synth_cells,49011
nisqually_ptd_40core,timed_endpoints,94778
nisqually_ptd_40core,wire_length_um,577396
nisqually_ptd_eco1,bench_cycles,16384
nisqually_ptd_eco1,bench_dropped_words,0
nisqually_ptd_eco1,bench_port_gbps,5
nisqually_ptd_eco1,cell_area_um2,9117.6
nisqually_ptd_eco1,core_area_um2,34196.2
nisqually_ptd_eco1,die_area_um2,34999.7
nisqually_ptd_eco1,excepted_endpoints,348
nisqually_ptd_eco1,exceptions,34
nisqually_ptd_eco1,hold_slack_ns,0.00476
nisqually_ptd_eco1,max_delays_ns,3.85
nisqually_ptd_eco1,period_ns,1.25
nisqually_ptd_eco1,power_mw,86.0661
nisqually_ptd_eco1,setup_slack_ns,0.098507
nisqually_ptd_eco1,synth_cells,45682
nisqually_ptd_eco1,timed_endpoints,85859
nisqually_ptd_eco1,wire_length_um,569970
