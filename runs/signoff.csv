name,figure,value
twrx_chip,bench_loop_latency_cycles,13
twrx_chip,bench_sample_rate_msps,40.006
twrx_chip,bench_virus_from_ns,1.12654e+06
twrx_chip,bench_virus_to_ns,1.14894e+06
twrx_chip,cell_area_um2,1.94376e+06
twrx_chip,core_area_um2,4.54457e+06
twrx_chip,die_area_um2,8.07651e+06
twrx_chip,excepted_endpoints,30662
twrx_chip,exceptions,18
twrx_chip,hold_slack_ns,0.080232
twrx_chip,max_delays_ns,63
twrx_chip,period_ns,8.333
twrx_chip,power_mw,143.868
twrx_chip,setup_slack_ns,0.052078
twrx_chip,synth_cells,81951
twrx_chip,timed_endpoints,168910
twrx_chip,wire_length_um,7.21163e+06
