name,figure,value
limmat_dcs,bench_cycles_per_batch,17
limmat_dcs,bench_cycles_per_ingress,1
limmat_dcs,bench_mbist_cycles,2925
limmat_dcs,cell_area_um2,5623.14
limmat_dcs,core_area_um2,25156.1
limmat_dcs,die_area_um2,26550.9
limmat_dcs,excepted_endpoints,3568
limmat_dcs,exceptions,29
limmat_dcs,hold_slack_ns,0.007609
limmat_dcs,max_delays_ns,11.176
limmat_dcs,period_ns,1.176
limmat_dcs,power_mw,82.3106
limmat_dcs,setup_slack_ns,0.209573
limmat_dcs,synth_cells,30067
limmat_dcs,timed_endpoints,77830
limmat_dcs,wire_length_um,376365
limmat_dcs_1ghz,bench_cycles_per_batch,17
limmat_dcs_1ghz,bench_cycles_per_ingress,1
limmat_dcs_1ghz,bench_mbist_cycles,3020
limmat_dcs_1ghz,cell_area_um2,5623.14
limmat_dcs_1ghz,core_area_um2,25156.1
limmat_dcs_1ghz,die_area_um2,26550.9
limmat_dcs_1ghz,excepted_endpoints,3568
limmat_dcs_1ghz,exceptions,29
limmat_dcs_1ghz,hold_slack_ns,0.007609
limmat_dcs_1ghz,max_delays_ns,11
limmat_dcs_1ghz,period_ns,1
limmat_dcs_1ghz,power_mw,96.4939
limmat_dcs_1ghz,setup_slack_ns,0.042932
limmat_dcs_1ghz,synth_cells,30067
limmat_dcs_1ghz,timed_endpoints,77830
limmat_dcs_1ghz,wire_length_um,376365
limmat_dcs_compact,bench_cycles_per_batch,17
limmat_dcs_compact,bench_cycles_per_ingress,1
limmat_dcs_compact,bench_mbist_cycles,2925
limmat_dcs_compact,cell_area_um2,5673.43
limmat_dcs_compact,core_area_um2,19137.8
limmat_dcs_compact,die_area_um2,21760.7
limmat_dcs_compact,excepted_endpoints,3568
limmat_dcs_compact,exceptions,29
limmat_dcs_compact,hold_slack_ns,0.012807
limmat_dcs_compact,max_delays_ns,11.176
limmat_dcs_compact,period_ns,1.176
limmat_dcs_compact,power_mw,83.2553
limmat_dcs_compact,setup_slack_ns,0.212606
limmat_dcs_compact,synth_cells,30067
limmat_dcs_compact,timed_endpoints,77830
limmat_dcs_compact,wire_length_um,413281
