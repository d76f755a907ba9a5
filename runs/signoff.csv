name,figure,value
pothole_mcs,bench_admit_latency,3
pothole_mcs,bench_bist_done_fall_cycles,7
pothole_mcs,bench_bist_polls,26592
pothole_mcs,bench_bist_wait_cycles,58
pothole_mcs,bench_grant_latency,4
pothole_mcs,bench_ingress_per_kcycle,1000
pothole_mcs,bench_issue_per_kcycle,1000
pothole_mcs,bench_mbist_cycles,5131
pothole_mcs,bench_mbist_passed,16
pothole_mcs,bench_rowhit_issue_per_kcycle,500
pothole_mcs,bench_rowhit_share_percent,88
pothole_mcs,bench_stale_bist_reads,0
pothole_mcs,bench_workload_end_ns,5437
pothole_mcs,bench_workload_start_ns,733
pothole_mcs,cell_area_um2,8309.42
pothole_mcs,core_area_um2,21402.3
pothole_mcs,die_area_um2,23147.2
pothole_mcs,excepted_endpoints,5653
pothole_mcs,exceptions,12
pothole_mcs,hold_slack_ns,0.009155
pothole_mcs,max_delays_ns,13.6765
pothole_mcs,period_ns,1.1765
pothole_mcs,power_mw,52.284
pothole_mcs,setup_slack_ns,0.219327
pothole_mcs,synth_cells,49003
pothole_mcs,timed_endpoints,58018
pothole_mcs,wire_length_um,395445
pothole_mcs_8000,bench_admit_latency,3
pothole_mcs_8000,bench_bist_done_fall_cycles,7
pothole_mcs_8000,bench_bist_polls,23296
pothole_mcs_8000,bench_bist_wait_cycles,70
pothole_mcs_8000,bench_grant_latency,4
pothole_mcs_8000,bench_ingress_per_kcycle,1000
pothole_mcs_8000,bench_issue_per_kcycle,1000
pothole_mcs_8000,bench_mbist_cycles,5131
pothole_mcs_8000,bench_mbist_passed,16
pothole_mcs_8000,bench_rowhit_issue_per_kcycle,500
pothole_mcs_8000,bench_rowhit_share_percent,88
pothole_mcs_8000,bench_stale_bist_reads,0
pothole_mcs_8000,bench_workload_end_ns,4632
pothole_mcs_8000,bench_workload_start_ns,632
pothole_mcs_8000,cell_area_um2,8309.42
pothole_mcs_8000,core_area_um2,21402.3
pothole_mcs_8000,die_area_um2,23147.2
pothole_mcs_8000,excepted_endpoints,5653
pothole_mcs_8000,exceptions,12
pothole_mcs_8000,hold_slack_ns,0.009155
pothole_mcs_8000,max_delays_ns,13.5
pothole_mcs_8000,period_ns,1
pothole_mcs_8000,power_mw,61.1996
pothole_mcs_8000,setup_slack_ns,0.04797
pothole_mcs_8000,synth_cells,49003
pothole_mcs_8000,timed_endpoints,58018
pothole_mcs_8000,wire_length_um,395445
