name,figure,value
xbar_tile,bench_cycles,14012
xbar_tile,bench_steady_end_ns,14628
xbar_tile,bench_steady_start_ns,9924
xbar_tile,bench_throughput_gbps,6708
xbar_tile,cell_area_um2,3073.01
xbar_tile,core_area_um2,4629.21
xbar_tile,die_area_um2,4898.88
xbar_tile,excepted_endpoints,2734
xbar_tile,exceptions,4
xbar_tile,hold_slack_ns,0.010056
xbar_tile,max_delays_ns,0.5
xbar_tile,period_ns,1.176
xbar_tile,power_mw,12.3556
xbar_tile,setup_slack_ns,0.041688
xbar_tile,synth_cells,14388
xbar_tile,timed_endpoints,12087
xbar_tile,wire_length_um,217576
