name,figure,value
stc_detector,bench_dropped_samples,0
stc_detector,bench_estimate_latency_cycles,958
stc_detector,bench_sample_rate_msps,38.402
stc_detector,cell_area_um2,1.48387e+06
stc_detector,core_area_um2,4.14863e+06
stc_detector,die_area_um2,4.2328e+06
stc_detector,excepted_endpoints,18834
stc_detector,exceptions,16
stc_detector,hold_slack_ns,0.028685
stc_detector,max_delays_ns,8.68
stc_detector,period_ns,8.68
stc_detector,power_mw,26.9443
stc_detector,setup_slack_ns,0.021544
stc_detector,synth_cells,85123
stc_detector,timed_endpoints,56977
stc_detector,wire_length_um,5.36682e+06
