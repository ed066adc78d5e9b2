name,figure,value
calvia_ppu,bench_cost_latency,2
calvia_ppu,bench_ctu_cycles,2048
calvia_ppu,cell_area_um2,9343
calvia_ppu,core_area_um2,46656
calvia_ppu,die_area_um2,48540.9
calvia_ppu,excepted_endpoints,9196
calvia_ppu,exceptions,12
calvia_ppu,hold_slack_ns,0.006743
calvia_ppu,max_delays_ns,16
calvia_ppu,period_ns,1
calvia_ppu,power_mw,47.5978
calvia_ppu,setup_slack_ns,0.001665
calvia_ppu,synth_cells,67946
calvia_ppu,timed_endpoints,35977
calvia_ppu,wire_length_um,475910
