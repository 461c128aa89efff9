name,figure,value
orcasta_iob,bench_mixed_bound_lines_per_kcycle,921
orcasta_iob,bench_mixed_lines_per_kcycle,871
orcasta_iob,bench_order_wr_two_buffer_lines_per_kcycle,31
orcasta_iob,bench_phase_min_rd_lines_per_kcycle,889
orcasta_iob,bench_phase_min_wr_lines_per_kcycle,1000
orcasta_iob,bench_phases_rd_lines_per_kcycle_at_entries,889
orcasta_iob,bench_rd64_lines_per_kcycle,896
orcasta_iob,bench_rd_lines_per_kcycle,896
orcasta_iob,bench_rd_lines_per_kcycle_at_latency_35,889
orcasta_iob,bench_rd_lines_per_kcycle_at_latency_40,780
orcasta_iob,bench_rd_lines_per_kcycle_at_latency_60,525
orcasta_iob,bench_rd_mps_min_lines_per_kcycle,896
orcasta_iob,bench_read_latency_cycles,8
orcasta_iob,bench_same_line_write_cycles,72
orcasta_iob,bench_tracker_entries,35
orcasta_iob,bench_wr_lines_per_kcycle,1000
orcasta_iob,bench_wr_separate_comp_lines_per_kcycle,501
orcasta_iob,cell_area_um2,12244.4
orcasta_iob,core_area_um2,29483.1
orcasta_iob,die_area_um2,30250.2
orcasta_iob,excepted_endpoints,7366
orcasta_iob,exceptions,16
orcasta_iob,hold_slack_ns,0.008045
orcasta_iob,max_delays_ns,1
orcasta_iob,mixed_share_of_bound,0.945711
orcasta_iob,period_ns,1
orcasta_iob,power_mw,100.316
orcasta_iob,setup_slack_ns,0.124896
orcasta_iob,synth_cells,58860
orcasta_iob,timed_endpoints,84936
orcasta_iob,wire_length_um,582599
orcasta_iob_eco,bench_mixed_bound_lines_per_kcycle,921
orcasta_iob_eco,bench_mixed_lines_per_kcycle,871
orcasta_iob_eco,bench_order_wr_two_buffer_lines_per_kcycle,31
orcasta_iob_eco,bench_phase_min_rd_lines_per_kcycle,889
orcasta_iob_eco,bench_phase_min_wr_lines_per_kcycle,1000
orcasta_iob_eco,bench_phases_rd_lines_per_kcycle_at_entries,889
orcasta_iob_eco,bench_rd64_lines_per_kcycle,896
orcasta_iob_eco,bench_rd_lines_per_kcycle,896
orcasta_iob_eco,bench_rd_lines_per_kcycle_at_latency_35,889
orcasta_iob_eco,bench_rd_lines_per_kcycle_at_latency_40,780
orcasta_iob_eco,bench_rd_lines_per_kcycle_at_latency_60,525
orcasta_iob_eco,bench_rd_mps_min_lines_per_kcycle,896
orcasta_iob_eco,bench_read_latency_cycles,8
orcasta_iob_eco,bench_ro_wr_lines_per_kcycle_off,295
orcasta_iob_eco,bench_ro_wr_lines_per_kcycle_on,955
orcasta_iob_eco,bench_same_line_write_cycles,72
orcasta_iob_eco,bench_tracker_entries,35
orcasta_iob_eco,bench_wr_lines_per_kcycle,1000
orcasta_iob_eco,bench_wr_separate_comp_lines_per_kcycle,501
orcasta_iob_eco,cell_area_um2,12274.9
orcasta_iob_eco,core_area_um2,29483.1
orcasta_iob_eco,die_area_um2,30250.2
orcasta_iob_eco,eco_cells,254
orcasta_iob_eco,excepted_endpoints,7376
orcasta_iob_eco,exceptions,16
orcasta_iob_eco,hold_slack_ns,0.008047
orcasta_iob_eco,max_delays_ns,1
orcasta_iob_eco,mixed_share_of_bound,0.945711
orcasta_iob_eco,period_ns,1
orcasta_iob_eco,power_mw,100.335
orcasta_iob_eco,setup_slack_ns,0.078418
orcasta_iob_eco,synth_cells,60534
orcasta_iob_eco,timed_endpoints,84975
orcasta_iob_eco,wire_length_um,588834
orcasta_iob_eco1,bench_mixed_bound_lines_per_kcycle,921
orcasta_iob_eco1,bench_mixed_lines_per_kcycle,871
orcasta_iob_eco1,bench_order_wr_two_buffer_lines_per_kcycle,31
orcasta_iob_eco1,bench_phase_min_rd_lines_per_kcycle,889
orcasta_iob_eco1,bench_phase_min_wr_lines_per_kcycle,1000
orcasta_iob_eco1,bench_phases_rd_lines_per_kcycle_at_entries,889
orcasta_iob_eco1,bench_rd64_lines_per_kcycle,896
orcasta_iob_eco1,bench_rd_lines_per_kcycle,896
orcasta_iob_eco1,bench_rd_lines_per_kcycle_at_latency_35,889
orcasta_iob_eco1,bench_rd_lines_per_kcycle_at_latency_40,780
orcasta_iob_eco1,bench_rd_lines_per_kcycle_at_latency_60,525
orcasta_iob_eco1,bench_rd_mps_min_lines_per_kcycle,896
orcasta_iob_eco1,bench_read_latency_cycles,8
orcasta_iob_eco1,bench_ro_wr_lines_per_kcycle_off,295
orcasta_iob_eco1,bench_ro_wr_lines_per_kcycle_on,955
orcasta_iob_eco1,bench_same_line_write_cycles,72
orcasta_iob_eco1,bench_tracker_entries,35
orcasta_iob_eco1,bench_wr_lines_per_kcycle,1000
orcasta_iob_eco1,bench_wr_separate_comp_lines_per_kcycle,501
orcasta_iob_eco1,cell_area_um2,12270.4
orcasta_iob_eco1,core_area_um2,29483.1
orcasta_iob_eco1,die_area_um2,30250.2
orcasta_iob_eco1,eco_cells,212
orcasta_iob_eco1,excepted_endpoints,7376
orcasta_iob_eco1,exceptions,16
orcasta_iob_eco1,hold_slack_ns,0.008047
orcasta_iob_eco1,max_delays_ns,1
orcasta_iob_eco1,mixed_share_of_bound,0.945711
orcasta_iob_eco1,period_ns,1
orcasta_iob_eco1,power_mw,100.333
orcasta_iob_eco1,setup_slack_ns,0.078418
orcasta_iob_eco1,synth_cells,60281
orcasta_iob_eco1,timed_endpoints,84963
orcasta_iob_eco1,wire_length_um,587996
