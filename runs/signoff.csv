name,figure,value
limmat_dcs,bench_cycles_per_batch,17
limmat_dcs,bench_cycles_per_ingress,1
limmat_dcs,bench_mbist_cycles,2925
limmat_dcs,cell_area_um2,5590.76
limmat_dcs,core_area_um2,25156.1
limmat_dcs,die_area_um2,26550.9
limmat_dcs,excepted_endpoints,3604
limmat_dcs,exceptions,29
limmat_dcs,hold_slack_ns,0.012592
limmat_dcs,max_delays_ns,11.176
limmat_dcs,period_ns,1.176
limmat_dcs,power_mw,85.6754
limmat_dcs,setup_slack_ns,0.084592
limmat_dcs,synth_cells,30522
limmat_dcs,timed_endpoints,76967
limmat_dcs,wire_length_um,359664
limmat_dcs_base,bench_cycles_per_batch,17
limmat_dcs_base,bench_cycles_per_ingress,1
limmat_dcs_base,bench_mbist_cycles,2925
limmat_dcs_base,cell_area_um2,5590.76
limmat_dcs_base,core_area_um2,25156.1
limmat_dcs_base,die_area_um2,26550.9
limmat_dcs_base,excepted_endpoints,3596
limmat_dcs_base,exceptions,29
limmat_dcs_base,hold_slack_ns,0.012592
limmat_dcs_base,max_delays_ns,11.176
limmat_dcs_base,period_ns,1.176
limmat_dcs_base,power_mw,85.6705
limmat_dcs_base,setup_slack_ns,0.084591
limmat_dcs_base,synth_cells,30395
limmat_dcs_base,timed_endpoints,76967
limmat_dcs_base,wire_length_um,359205
