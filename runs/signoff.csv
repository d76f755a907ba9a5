name,figure,value
pothole_mcs,bench_admit_latency,3
pothole_mcs,bench_grant_latency,4
pothole_mcs,bench_ingress_per_kcycle,1000
pothole_mcs,bench_issue_per_kcycle,1000
pothole_mcs,bench_mbist_cycles,5131
pothole_mcs,bench_mbist_passed,16
pothole_mcs,bench_rowhit_issue_per_kcycle,500
pothole_mcs,bench_rowhit_share_percent,88
pothole_mcs,bench_workload_end_ns,5437
pothole_mcs,bench_workload_start_ns,733
pothole_mcs,cell_area_um2,8120.65
pothole_mcs,core_area_um2,21402.3
pothole_mcs,die_area_um2,23147.2
pothole_mcs,excepted_endpoints,5469
pothole_mcs,exceptions,12
pothole_mcs,hold_slack_ns,0.008695
pothole_mcs,max_delays_ns,13.6765
pothole_mcs,period_ns,1.1765
pothole_mcs,power_mw,73.1763
pothole_mcs,setup_slack_ns,0.097334
pothole_mcs,synth_cells,50584
pothole_mcs,timed_endpoints,57711
pothole_mcs,wire_length_um,374396
