name,figure,value
xbar_core,bench_cycles,14012
xbar_core,bench_steady_end_ns,14628
xbar_core,bench_steady_start_ns,9924
xbar_core,bench_throughput_gbps,6708
xbar_core,cell_area_um2,9565.17
xbar_core,core_area_um2,59506.9
xbar_core,die_area_um2,61022.8
xbar_core,excepted_endpoints,8054
xbar_core,exceptions,17
xbar_core,hold_slack_ns,0.006556
xbar_core,max_delays_ns,10.528
xbar_core,period_ns,1.176
xbar_core,power_mw,127.014
xbar_core,setup_slack_ns,0.054624
xbar_core,synth_cells,35658
xbar_core,timed_endpoints,98079
xbar_core,wire_length_um,789714
xbar_tile,bench_cycles,14012
xbar_tile,bench_steady_end_ns,14628
xbar_tile,bench_steady_start_ns,9924
xbar_tile,bench_throughput_gbps,6708
xbar_tile,cell_area_um2,2860.93
xbar_tile,core_area_um2,4629.21
xbar_tile,die_area_um2,4898.88
xbar_tile,excepted_endpoints,6
xbar_tile,exceptions,4
xbar_tile,hold_slack_ns,0.01134
xbar_tile,max_delays_ns,0.5
xbar_tile,period_ns,1.176
xbar_tile,power_mw,11.1563
xbar_tile,setup_slack_ns,0.20722
xbar_tile,synth_cells,14455
xbar_tile,timed_endpoints,12087
xbar_tile,wire_length_um,220711
