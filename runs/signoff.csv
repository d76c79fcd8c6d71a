name,figure,value
ldpc_slice,bench_codeword_interval_cycles,6000
ldpc_slice,bench_codeword_latency_cycles,5610
ldpc_slice,bench_codeword_latency_spread_cycles,0
ldpc_slice,bench_mapper_latency_cycles,4
ldpc_slice,cell_area_um2,33882.1
ldpc_slice,core_area_um2,102181
ldpc_slice,die_area_um2,105020
ldpc_slice,excepted_endpoints,0
ldpc_slice,exceptions,2
ldpc_slice,hold_slack_ns,0.002349
ldpc_slice,period_ns,0.888
ldpc_slice,power_mw,139.331
ldpc_slice,setup_slack_ns,0.013089
ldpc_slice,synth_cells,215247
ldpc_slice,timed_endpoints,171082
ldpc_slice,wire_length_um,2.36419e+06
