name,figure,value
aare_aclr,bench_cycles,11032
aare_aclr,bench_frame_cycles,512
aare_aclr,bench_idle_from_ns,175
aare_aclr,bench_idle_to_ns,2952
aare_aclr,bench_power_from_ns,7436
aare_aclr,bench_power_to_ns,10213
aare_aclr,cell_area_um2,7374.84
aare_aclr,core_area_um2,190741
aare_aclr,die_area_um2,192698
aare_aclr,excepted_endpoints,534
aare_aclr,exceptions,10
aare_aclr,hold_slack_ns,0.011385
aare_aclr,max_delays_ns,0.678
aare_aclr,period_ns,0.678
aare_aclr,power_mw,776.18
aare_aclr,setup_slack_ns,0.027459
aare_aclr,synth_cells,33232
aare_aclr,timed_endpoints,66984
aare_aclr,wire_length_um,631019
aare_aclr_eco,bench_cycles,11032
aare_aclr_eco,bench_frame_cycles,512
aare_aclr_eco,bench_idle_from_ns,175
aare_aclr_eco,bench_idle_to_ns,2952
aare_aclr_eco,bench_power_from_ns,7436
aare_aclr_eco,bench_power_to_ns,10213
aare_aclr_eco,cell_area_um2,7379.68
aare_aclr_eco,core_area_um2,190741
aare_aclr_eco,die_area_um2,192698
aare_aclr_eco,excepted_endpoints,534
aare_aclr_eco,exceptions,10
aare_aclr_eco,hold_slack_ns,0.011385
aare_aclr_eco,max_delays_ns,0.678
aare_aclr_eco,period_ns,0.678
aare_aclr_eco,power_mw,776.182
aare_aclr_eco,setup_slack_ns,0.027459
aare_aclr_eco,synth_cells,33334
aare_aclr_eco,timed_endpoints,66984
aare_aclr_eco,wire_length_um,631262
aclr_path,bench_cycles,11032
aclr_path,bench_frame_cycles,512
aclr_path,bench_idle_from_ns,175
aclr_path,bench_idle_to_ns,2952
aclr_path,bench_power_from_ns,7436
aclr_path,bench_power_to_ns,10213
aclr_path,cell_area_um2,15076.3
aclr_path,core_area_um2,35781.4
aclr_path,die_area_um2,36610
aclr_path,excepted_endpoints,0
aclr_path,exceptions,4
aclr_path,hold_slack_ns,0.006835
aclr_path,period_ns,0.678
aclr_path,power_mw,181.154
aclr_path,setup_slack_ns,0.019528
aclr_path,synth_cells,82064
aclr_path,timed_endpoints,114338
aclr_path,wire_length_um,617655
