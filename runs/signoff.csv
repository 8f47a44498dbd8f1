name,figure,value
fellfield_ecc,bench_cycles,60260
fellfield_ecc,bench_full_write_interval_cycles,1.001
fellfield_ecc,bench_partial_write_interval_cycles,10.24
fellfield_ecc,bench_partial_write_miss_interval_cycles,16.04
fellfield_ecc,bench_random_write_interval_cycles,4.39
fellfield_ecc,bench_read_latency_cycles,11
fellfield_ecc,bench_throughput_gbps,28.8
fellfield_ecc,bench_throughput_refused_cycles,0
fellfield_ecc,bench_write_scatter_gbps,20.95
fellfield_ecc,bench_write_scatter_refused_cycles,2727
fellfield_ecc,bench_write_stream_gbps,28.72
fellfield_ecc,bench_write_stream_refused_cycles,28
fellfield_ecc,cell_area_um2,14741.3
fellfield_ecc,core_area_um2,49772.6
fellfield_ecc,die_area_um2,51760.2
fellfield_ecc,excepted_endpoints,160
fellfield_ecc,exceptions,13
fellfield_ecc,hold_slack_ns,0.00031
fellfield_ecc,max_delays_ns,1.111
fellfield_ecc,period_ns,1.111
fellfield_ecc,power_mw,139.786
fellfield_ecc,setup_slack_ns,0.005242
fellfield_ecc,synth_cells,95194
fellfield_ecc,timed_endpoints,58484
fellfield_ecc,wire_length_um,1.33662e+06
