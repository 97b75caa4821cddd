name,figure,value
twrx_chip,bench_loop_latency_cycles,13
twrx_chip,bench_sample_rate_msps,40.006
twrx_chip,bench_virus_from_ns,1.12643e+06
twrx_chip,bench_virus_to_ns,1.20086e+06
twrx_chip,cell_area_um2,1.96806e+06
twrx_chip,core_area_um2,4.54457e+06
twrx_chip,die_area_um2,8.07651e+06
twrx_chip,excepted_endpoints,30484
twrx_chip,exceptions,18
twrx_chip,hold_slack_ns,0.072472
twrx_chip,max_delays_ns,63
twrx_chip,period_ns,8.333
twrx_chip,power_mw,138.255
twrx_chip,setup_slack_ns,0.104182
twrx_chip,synth_cells,81019
twrx_chip,timed_endpoints,166662
twrx_chip,wire_length_um,7.24503e+06
