name,figure,value
ldpc_dec,bench_lanes,64
ldpc_dec,bench_position_cycles,1296
ldpc_dec,cell_area_um2,18115.5
ldpc_dec,core_area_um2,77069.5
ldpc_dec,die_area_um2,79524
ldpc_dec,excepted_endpoints,0
ldpc_dec,exceptions,1
ldpc_dec,hold_slack_ns,0.00302
ldpc_dec,lane_cycles_per_position,82944
ldpc_dec,period_ns,0.941
ldpc_dec,power_mw,235.106
ldpc_dec,setup_slack_ns,0.005459
ldpc_dec,synth_cells,100087
ldpc_dec,timed_endpoints,122405
ldpc_dec,wire_length_um,913337
