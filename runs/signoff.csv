name,figure,value
bag_port,bench_accepted_gbps,455.6
bag_port,bench_accepted_own_slot_gbps,401.1
bag_port,bench_port_gbps,544
bag_port,bench_slot_latency,8
bag_port,bench_sustained_gbps,458.9
bag_port,bench_sustained_own_slot_gbps,398.3
bag_port,bench_workload_from_ns,58201
bag_port,bench_workload_to_ns,60384
bag_port,cell_area_um2,5015
bag_port,core_area_um2,16954.8
bag_port,die_area_um2,17522.6
bag_port,excepted_endpoints,15508
bag_port,exceptions,9
bag_port,hold_slack_ns,0.008868
bag_port,max_delays_ns,10.9412
bag_port,period_ns,0.94118
bag_port,power_mw,110.832
bag_port,setup_slack_ns,0.005852
bag_port,synth_cells,22346
bag_port,timed_endpoints,40024
bag_port,wire_length_um,235385
bag_top,bench_accepted_gbps,455.6
bag_top,bench_accepted_own_slot_gbps,401.1
bag_top,bench_port_gbps,544
bag_top,bench_slot_latency,8
bag_top,bench_sustained_gbps,458.9
bag_top,bench_sustained_own_slot_gbps,398.3
bag_top,bench_workload_from_ns,58201
bag_top,bench_workload_to_ns,60384
bag_top,cell_area_um2,4683.18
bag_top,core_area_um2,218433
bag_top,die_area_um2,220581
bag_top,excepted_endpoints,9196
bag_top,exceptions,15
bag_top,hold_slack_ns,0.00612
bag_top,max_delays_ns,21.9758
bag_top,period_ns,0.94118
bag_top,power_mw,912.279
bag_top,setup_slack_ns,0.0049
bag_top,synth_cells,15099
bag_top,timed_endpoints,40324
bag_top,wire_length_um,1.43275e+06
