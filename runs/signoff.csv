name,figure,value
pcc,bench_block_cycles,8298
pcc,bench_idle_end_ns,41256.5
pcc,bench_idle_start_ns,21079.3
pcc,bench_residual_delay_cycles,17926
pcc,cell_area_um2,853528
pcc,core_area_um2,2.58521e+06
pcc,die_area_um2,2.65686e+06
pcc,excepted_endpoints,2822
pcc,exceptions,16
pcc,hold_slack_ns,0.019936
pcc,max_delays_ns,8.51
pcc,period_ns,8.51
pcc,power_mw,40.748
pcc,setup_slack_ns,0.016965
pcc,synth_cells,44173
pcc,timed_endpoints,24062
pcc,wire_length_um,3.80683e+06
