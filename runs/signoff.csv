name,figure,value
malatya_vpc,bench_busy_end_ns,43058
malatya_vpc,bench_busy_start_ns,18127
malatya_vpc,bench_idle_end_ns,63890
malatya_vpc,bench_idle_start_ns,53383
malatya_vpc,bench_tone_cycles,512
malatya_vpc,cell_area_um2,1.48745e+06
malatya_vpc,core_area_um2,3.86297e+06
malatya_vpc,die_area_um2,3.94901e+06
malatya_vpc,excepted_endpoints,1420
malatya_vpc,exceptions,7
malatya_vpc,hold_slack_ns,0.074671
malatya_vpc,max_delays_ns,47.548
malatya_vpc,period_ns,7.548
malatya_vpc,power_mw,131.885
malatya_vpc,setup_slack_ns,0.206504
malatya_vpc,synth_cells,87283
malatya_vpc,timed_endpoints,39308
malatya_vpc,wire_length_um,5.83975e+06
