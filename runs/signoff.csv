name,figure,value
hohoe_ptw,bench_bus_latency_cycles,2
hohoe_ptw,bench_hit_latency_cycles,4
hohoe_ptw,bench_lookup_rate_pct,100
hohoe_ptw,cell_area_um2,8971.34
hohoe_ptw,core_area_um2,25856.1
hohoe_ptw,die_area_um2,26569.2
hohoe_ptw,excepted_endpoints,2540
hohoe_ptw,exceptions,14
hohoe_ptw,hold_slack_ns,0.009121
hohoe_ptw,max_delays_ns,1.176
hohoe_ptw,period_ns,1.176
hohoe_ptw,power_mw,51.6086
hohoe_ptw,setup_slack_ns,0.164149
hohoe_ptw,synth_cells,46976
hohoe_ptw,timed_endpoints,48060
hohoe_ptw,wire_length_um,670396
hohoe_ptw-frag_off,bench_bus_latency_cycles,2
hohoe_ptw-frag_off,bench_hit_latency_cycles,4
hohoe_ptw-frag_off,bench_lookup_rate_pct,100
hohoe_ptw-frag_off,cell_area_um2,8817.98
hohoe_ptw-frag_off,core_area_um2,25856.1
hohoe_ptw-frag_off,die_area_um2,26569.2
hohoe_ptw-frag_off,excepted_endpoints,2540
hohoe_ptw-frag_off,exceptions,14
hohoe_ptw-frag_off,hold_slack_ns,0.008642
hohoe_ptw-frag_off,max_delays_ns,1.176
hohoe_ptw-frag_off,period_ns,1.176
hohoe_ptw-frag_off,power_mw,51.5533
hohoe_ptw-frag_off,setup_slack_ns,0.141797
hohoe_ptw-frag_off,synth_cells,46479
hohoe_ptw-frag_off,timed_endpoints,47886
hohoe_ptw-frag_off,wire_length_um,661700
