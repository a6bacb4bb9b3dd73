name,figure,value
veq_bank,bench_latency_cycles,14
veq_bank,bench_records_per_cycle,0.9961
veq_bank,cell_area_um2,2755.27
veq_bank,core_area_um2,11304.9
veq_bank,die_area_um2,11304.9
veq_bank,excepted_endpoints,0
veq_bank,exceptions,4
veq_bank,hold_slack_ns,0.008022
veq_bank,period_ns,1.111
veq_bank,power_mw,37.5367
veq_bank,setup_slack_ns,0.021034
veq_bank,synth_cells,10950
veq_bank,timed_endpoints,19533
veq_bank,wire_length_um,166140
veq_ring,bench_latency_cycles,14
veq_ring,bench_records_per_cycle,0.9961
veq_ring,cell_area_um2,5584.2
veq_ring,core_area_um2,15030.8
veq_ring,die_area_um2,15030.8
veq_ring,excepted_endpoints,0
veq_ring,exceptions,4
veq_ring,hold_slack_ns,0.008015
veq_ring,period_ns,1.111
veq_ring,power_mw,51.022
veq_ring,setup_slack_ns,0.026041
veq_ring,synth_cells,33162
veq_ring,timed_endpoints,34760
veq_ring,wire_length_um,270797
veq_top,bench_latency_cycles,14
veq_top,bench_records_per_cycle,0.9961
veq_top,cell_area_um2,2013.06
veq_top,core_area_um2,99958.1
veq_top,die_area_um2,99958.1
veq_top,excepted_endpoints,60
veq_top,exceptions,11
veq_top,hold_slack_ns,0.006228
veq_top,max_delays_ns,1.111
veq_top,period_ns,1.111
veq_top,power_mw,210.604
veq_top,setup_slack_ns,0.010942
veq_top,synth_cells,6101
veq_top,timed_endpoints,13035
veq_top,wire_length_um,300593
