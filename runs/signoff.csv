name,figure,value
correlator,bench_cycles,14000
correlator,bench_postcards_lost,0
correlator,bench_postcards_per_cycle,2
correlator,bench_records_dropped,0
correlator,cell_area_um2,4198.84
correlator,core_area_um2,18662.4
correlator,die_area_um2,19410.1
correlator,excepted_endpoints,1856
correlator,exceptions,13
correlator,hold_slack_ns,0.010388
correlator,max_delays_ns,1.5
correlator,period_ns,0.9
correlator,power_mw,52.8074
correlator,setup_slack_ns,0.033518
correlator,synth_cells,25662
correlator,timed_endpoints,25765
correlator,wire_length_um,249348
