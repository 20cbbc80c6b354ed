name,figure,value
msix_bank,bench_cycles,4822
msix_bank,bench_max_latency_cycles,10
msix_bank,bench_messages_per_cycle,1
msix_bank,bench_mixed_messages_per_cycle,0.972
msix_bank,bench_mixed_request_share,0.028
msix_bank,bench_single_bank_messages_per_cycle,1
msix_bank,bench_workload_end_ns,4534.4
msix_bank,bench_workload_start_ns,2310.4
msix_bank,cell_area_um2,2874.32
msix_bank,core_area_um2,12652.3
msix_bank,die_area_um2,12710.9
msix_bank,excepted_endpoints,0
msix_bank,exceptions,2
msix_bank,hold_slack_ns,0.003909
msix_bank,period_ns,1.111
msix_bank,power_mw,35.0981
msix_bank,setup_slack_ns,0.001758
msix_bank,synth_cells,13004
msix_bank,timed_endpoints,18050
msix_bank,wire_length_um,140808
msix_bank-eco,bench_cycles,4822
msix_bank-eco,bench_max_latency_cycles,10
msix_bank-eco,bench_messages_per_cycle,1
msix_bank-eco,bench_mixed_messages_per_cycle,0.972
msix_bank-eco,bench_mixed_request_share,0.028
msix_bank-eco,bench_single_bank_messages_per_cycle,1
msix_bank-eco,bench_workload_end_ns,4534.4
msix_bank-eco,bench_workload_start_ns,2310.4
msix_bank-eco,cell_area_um2,2875.95
msix_bank-eco,core_area_um2,12652.3
msix_bank-eco,die_area_um2,12710.9
msix_bank-eco,eco_cells,15
msix_bank-eco,excepted_endpoints,0
msix_bank-eco,exceptions,2
msix_bank-eco,hold_slack_ns,0.003652
msix_bank-eco,period_ns,1.111
msix_bank-eco,power_mw,35.0961
msix_bank-eco,setup_slack_ns,0.004105
msix_bank-eco,synth_cells,13017
msix_bank-eco,timed_endpoints,18058
msix_bank-eco,wire_length_um,140311
msix_frontend,bench_cycles,4822
msix_frontend,bench_max_latency_cycles,10
msix_frontend,bench_messages_per_cycle,1
msix_frontend,bench_mixed_messages_per_cycle,0.972
msix_frontend,bench_mixed_request_share,0.028
msix_frontend,bench_single_bank_messages_per_cycle,1
msix_frontend,bench_workload_end_ns,4534.4
msix_frontend,bench_workload_start_ns,2310.4
msix_frontend,cell_area_um2,2677.98
msix_frontend,core_area_um2,4607.41
msix_frontend,die_area_um2,4660.72
msix_frontend,excepted_endpoints,0
msix_frontend,exceptions,2
msix_frontend,hold_slack_ns,0.006381
msix_frontend,period_ns,1.111
msix_frontend,power_mw,10.0791
msix_frontend,setup_slack_ns,0.008155
msix_frontend,synth_cells,12509
msix_frontend,timed_endpoints,15692
msix_frontend,wire_length_um,109614
msix_top,bench_cycles,4822
msix_top,bench_max_latency_cycles,10
msix_top,bench_messages_per_cycle,1
msix_top,bench_mixed_messages_per_cycle,0.972
msix_top,bench_mixed_request_share,0.028
msix_top,bench_single_bank_messages_per_cycle,1
msix_top,bench_workload_end_ns,4534.4
msix_top,bench_workload_start_ns,2310.4
msix_top,cell_area_um2,1631.47
msix_top,core_area_um2,82083.2
msix_top,die_area_um2,83299.8
msix_top,excepted_endpoints,264
msix_top,exceptions,9
msix_top,hold_slack_ns,0.010632
msix_top,max_delays_ns,1.111
msix_top,period_ns,1.111
msix_top,power_mw,154.567
msix_top,setup_slack_ns,0.030973
msix_top,synth_cells,4687
msix_top,timed_endpoints,6034
msix_top,wire_length_um,163598
msix_top-eco,bench_cycles,4822
msix_top-eco,bench_max_latency_cycles,10
msix_top-eco,bench_messages_per_cycle,1
msix_top-eco,bench_mixed_messages_per_cycle,0.972
msix_top-eco,bench_mixed_request_share,0.028
msix_top-eco,bench_single_bank_messages_per_cycle,1
msix_top-eco,bench_workload_end_ns,4534.4
msix_top-eco,bench_workload_start_ns,2310.4
msix_top-eco,cell_area_um2,1631.47
msix_top-eco,core_area_um2,82083.2
msix_top-eco,die_area_um2,83299.8
msix_top-eco,excepted_endpoints,264
msix_top-eco,exceptions,9
msix_top-eco,hold_slack_ns,0.010632
msix_top-eco,max_delays_ns,1.111
msix_top-eco,period_ns,1.111
msix_top-eco,power_mw,154.56
msix_top-eco,setup_slack_ns,0.030973
msix_top-eco,synth_cells,4687
msix_top-eco,timed_endpoints,6034
msix_top-eco,wire_length_um,163598
