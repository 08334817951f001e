name,figure,value
ixora_tdc,bench_cycles,53852
ixora_tdc,bench_idle_from_ns,22533
ixora_tdc,bench_idle_to_ns,42533
ixora_tdc,bench_link_mhits_per_s,12.5
ixora_tdc,bench_sustained_from_ns,69513
ixora_tdc,bench_sustained_to_ns,169516
ixora_tdc,bench_workload_mhits_per_s,11.96
ixora_tdc,cell_area_um2,104685
ixora_tdc,core_area_um2,5.18452e+06
ixora_tdc,die_area_um2,9.18031e+06
ixora_tdc,excepted_endpoints,3932
ixora_tdc,exceptions,30
ixora_tdc,hold_slack_ns,0.08651
ixora_tdc,max_delays_ns,87.353
ixora_tdc,multicycles,2
ixora_tdc,period_ns,6.451
ixora_tdc,power_mw,32.4166
ixora_tdc,setup_slack_ns,0.374413
ixora_tdc,synth_cells,3999
ixora_tdc,timed_endpoints,5193
ixora_tdc,wire_length_um,515321
ixora_tdc_eco,bench_cycles,53852
ixora_tdc_eco,bench_idle_from_ns,22533
ixora_tdc_eco,bench_idle_to_ns,42533
ixora_tdc_eco,bench_link_mhits_per_s,12.5
ixora_tdc_eco,bench_sustained_from_ns,69513
ixora_tdc_eco,bench_sustained_to_ns,169516
ixora_tdc_eco,bench_workload_mhits_per_s,11.96
ixora_tdc_eco,cell_area_um2,102216
ixora_tdc_eco,core_area_um2,5.09319e+06
ixora_tdc_eco,die_area_um2,9.07261e+06
ixora_tdc_eco,excepted_endpoints,3910
ixora_tdc_eco,exceptions,30
ixora_tdc_eco,hold_slack_ns,0.074189
ixora_tdc_eco,max_delays_ns,87.353
ixora_tdc_eco,multicycles,2
ixora_tdc_eco,period_ns,6.451
ixora_tdc_eco,power_mw,32.0744
ixora_tdc_eco,setup_slack_ns,0.131704
ixora_tdc_eco,synth_cells,4029
ixora_tdc_eco,timed_endpoints,5178
ixora_tdc_eco,wire_length_um,519975
tdc_part,bench_cycles,53852
tdc_part,bench_idle_from_ns,22533
tdc_part,bench_idle_to_ns,42533
tdc_part,bench_link_mhits_per_s,12.5
tdc_part,bench_sustained_from_ns,69513
tdc_part,bench_sustained_to_ns,169516
tdc_part,bench_workload_mhits_per_s,11.96
tdc_part,cell_area_um2,543959
tdc_part,core_area_um2,1.11059e+06
tdc_part,die_area_um2,1.1292e+06
tdc_part,excepted_endpoints,2566
tdc_part,exceptions,13
tdc_part,hold_slack_ns,0.097362
tdc_part,max_delays_ns,14.5
tdc_part,period_ns,6.451
tdc_part,power_mw,2.52476
tdc_part,setup_slack_ns,0.283809
tdc_part,synth_cells,24616
tdc_part,timed_endpoints,23677
tdc_part,wire_length_um,1.48541e+06
tdc_part_eco,bench_cycles,53852
tdc_part_eco,bench_idle_from_ns,22533
tdc_part_eco,bench_idle_to_ns,42533
tdc_part_eco,bench_link_mhits_per_s,12.5
tdc_part_eco,bench_sustained_from_ns,69513
tdc_part_eco,bench_sustained_to_ns,169516
tdc_part_eco,bench_workload_mhits_per_s,11.96
tdc_part_eco,cell_area_um2,530402
tdc_part_eco,core_area_um2,1.08167e+06
tdc_part_eco,die_area_um2,1.10009e+06
tdc_part_eco,excepted_endpoints,2544
tdc_part_eco,exceptions,13
tdc_part_eco,hold_slack_ns,0.086235
tdc_part_eco,max_delays_ns,14.5
tdc_part_eco,period_ns,6.451
tdc_part_eco,power_mw,2.4084
tdc_part_eco,setup_slack_ns,0.296508
tdc_part_eco,synth_cells,23764
tdc_part_eco,timed_endpoints,22737
tdc_part_eco,wire_length_um,1.47117e+06
