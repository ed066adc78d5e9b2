name,figure,value
calvia_ppu,bench_cost_latency,2
calvia_ppu,bench_ctu_cycles,2048
calvia_ppu,cell_area_um2,9427.87
calvia_ppu,core_area_um2,46656
calvia_ppu,die_area_um2,48540.9
calvia_ppu,excepted_endpoints,9198
calvia_ppu,exceptions,12
calvia_ppu,hold_slack_ns,0.001871
calvia_ppu,max_delays_ns,16
calvia_ppu,period_ns,1
calvia_ppu,power_mw,47.8423
calvia_ppu,setup_slack_ns,0.070954
calvia_ppu,synth_cells,68041
calvia_ppu,timed_endpoints,35981
calvia_ppu,wire_length_um,465688
calvia_ppu_1050,bench_cost_latency,2
calvia_ppu_1050,bench_ctu_cycles,2048
calvia_ppu_1050,cell_area_um2,9427.87
calvia_ppu_1050,core_area_um2,46656
calvia_ppu_1050,die_area_um2,48540.9
calvia_ppu_1050,excepted_endpoints,9198
calvia_ppu_1050,exceptions,12
calvia_ppu_1050,hold_slack_ns,0.001871
calvia_ppu_1050,max_delays_ns,15.952
calvia_ppu_1050,period_ns,0.952
calvia_ppu_1050,power_mw,49.0721
calvia_ppu_1050,setup_slack_ns,0.022954
calvia_ppu_1050,synth_cells,68041
calvia_ppu_1050,timed_endpoints,35981
calvia_ppu_1050,wire_length_um,465688
