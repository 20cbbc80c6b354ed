name,figure,value
msix_bank,bench_cycles,4822
msix_bank,bench_max_latency_cycles,10
msix_bank,bench_messages_per_cycle,1
msix_bank,bench_mixed_messages_per_cycle,0.972
msix_bank,bench_mixed_request_share,0.028
msix_bank,bench_single_bank_messages_per_cycle,1
msix_bank,bench_workload_end_ns,4534.4
msix_bank,bench_workload_start_ns,2310.4
msix_bank,cell_area_um2,2868.27
msix_bank,core_area_um2,12652.3
msix_bank,die_area_um2,12710.9
msix_bank,excepted_endpoints,0
msix_bank,exceptions,2
msix_bank,hold_slack_ns,0.004672
msix_bank,period_ns,1.111
msix_bank,power_mw,35.0743
msix_bank,setup_slack_ns,0.002015
msix_bank,synth_cells,13005
msix_bank,timed_endpoints,18056
msix_bank,wire_length_um,139634
