name,figure,value
cs_switch,bench_cond_read_cycles,128
cs_switch,bench_cond_write_cycles,128
cs_switch,bench_index_cycles,1024
cs_switch,bench_seq_cycles,1024
cs_switch,cell_area_um2,3930.16
cs_switch,core_area_um2,7150.27
cs_switch,die_area_um2,7194.61
cs_switch,excepted_endpoints,32
cs_switch,exceptions,7
cs_switch,hold_slack_ns,0.004527
cs_switch,max_delays_ns,0.4
cs_switch,period_ns,0.8889
cs_switch,power_mw,12.3796
cs_switch,setup_slack_ns,0.002833
cs_switch,synth_cells,22370
cs_switch,timed_endpoints,26287
cs_switch,wire_length_um,193563
kangaroo_srf,bench_cond_read_cycles,128
kangaroo_srf,bench_cond_write_cycles,128
kangaroo_srf,bench_index_cycles,1024
kangaroo_srf,bench_seq_cycles,1024
kangaroo_srf,cell_area_um2,6995.32
kangaroo_srf,core_area_um2,196796
kangaroo_srf,die_area_um2,199133
kangaroo_srf,excepted_endpoints,542
kangaroo_srf,exceptions,32
kangaroo_srf,hold_slack_ns,-0.087452
kangaroo_srf,max_delays_ns,0.8889
kangaroo_srf,period_ns,8
kangaroo_srf,power_mw,380.633
kangaroo_srf,setup_slack_ns,-0.264716
kangaroo_srf,synth_cells,24255
kangaroo_srf,timed_endpoints,35141
kangaroo_srf,wire_length_um,1.00457e+06
srf_part,bench_cond_read_cycles,128
srf_part,bench_cond_write_cycles,128
srf_part,bench_index_cycles,1024
srf_part,bench_seq_cycles,1024
srf_part,cell_area_um2,8127.87
srf_part,core_area_um2,36560.3
srf_part,die_area_um2,36748.9
srf_part,excepted_endpoints,32
srf_part,exceptions,7
srf_part,hold_slack_ns,0.003696
srf_part,max_delays_ns,0.4
srf_part,period_ns,0.8889
srf_part,power_mw,82.1024
srf_part,setup_slack_ns,0.008645
srf_part,synth_cells,55055
srf_part,timed_endpoints,51558
srf_part,wire_length_um,482074
