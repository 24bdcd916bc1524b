name,figure,value
polar_dec,bench_n512_interval_cycles,1451
polar_dec,bench_n512_latency_cycles,1949
polar_dec,cell_area_um2,12113.8
polar_dec,core_area_um2,34144.5
polar_dec,die_area_um2,35794.2
polar_dec,excepted_endpoints,360
polar_dec,exceptions,16
polar_dec,hold_slack_ns,0.008769
polar_dec,max_delays_ns,5.909
polar_dec,period_ns,0.909
polar_dec,power_mw,174.073
polar_dec,setup_slack_ns,0.012011
polar_dec,synth_cells,79923
polar_dec,timed_endpoints,50056
polar_dec,wire_length_um,530846
