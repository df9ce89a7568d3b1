name,figure,value
malatya_vpc,bench_busy_end_ns,43050
malatya_vpc,bench_busy_start_ns,18119
malatya_vpc,bench_idle_end_ns,55610
malatya_vpc,bench_idle_start_ns,53376
malatya_vpc,bench_tone_cycles,512
malatya_vpc,cell_area_um2,1.46653e+06
malatya_vpc,core_area_um2,3.86297e+06
malatya_vpc,die_area_um2,3.94901e+06
malatya_vpc,excepted_endpoints,1344
malatya_vpc,exceptions,6
malatya_vpc,hold_slack_ns,0.091854
malatya_vpc,max_delays_ns,47.548
malatya_vpc,period_ns,7.548
malatya_vpc,power_mw,121.683
malatya_vpc,setup_slack_ns,0.249288
malatya_vpc,synth_cells,88257
malatya_vpc,timed_endpoints,39344
malatya_vpc,wire_length_um,6.05124e+06
