name,figure,value
malatya_vpc,bench_busy_end_ns,43050
malatya_vpc,bench_busy_start_ns,18119
malatya_vpc,bench_idle_end_ns,63882
malatya_vpc,bench_idle_start_ns,53376
malatya_vpc,bench_tone_cycles,512
malatya_vpc,cell_area_um2,1.46557e+06
malatya_vpc,core_area_um2,3.86297e+06
malatya_vpc,die_area_um2,3.94901e+06
malatya_vpc,excepted_endpoints,1344
malatya_vpc,exceptions,6
malatya_vpc,hold_slack_ns,0.078555
malatya_vpc,max_delays_ns,47.548
malatya_vpc,period_ns,7.548
malatya_vpc,power_mw,104.709
malatya_vpc,setup_slack_ns,0.160829
malatya_vpc,synth_cells,87662
malatya_vpc,timed_endpoints,39344
malatya_vpc,wire_length_um,5.98591e+06
malatya_vpc_eco1,bench_busy_end_ns,43050
malatya_vpc_eco1,bench_busy_start_ns,18119
malatya_vpc_eco1,bench_idle_end_ns,63882
malatya_vpc_eco1,bench_idle_start_ns,53376
malatya_vpc_eco1,bench_tone_cycles,512
malatya_vpc_eco1,cell_area_um2,1.46557e+06
malatya_vpc_eco1,core_area_um2,3.86297e+06
malatya_vpc_eco1,die_area_um2,3.94901e+06
malatya_vpc_eco1,excepted_endpoints,1344
malatya_vpc_eco1,exceptions,6
malatya_vpc_eco1,hold_slack_ns,0.078555
malatya_vpc_eco1,max_delays_ns,47.548
malatya_vpc_eco1,period_ns,7.548
malatya_vpc_eco1,power_mw,154.653
malatya_vpc_eco1,setup_slack_ns,0.160829
malatya_vpc_eco1,synth_cells,87857
malatya_vpc_eco1,timed_endpoints,39344
malatya_vpc_eco1,wire_length_um,5.98592e+06
