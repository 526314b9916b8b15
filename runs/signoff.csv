name,figure,value
mca_antenna,bench_cell_cycles,2669
mca_antenna,cell_area_um2,301199
mca_antenna,cell_energy_nj,426.564
mca_antenna,core_area_um2,1.86468e+06
mca_antenna,die_area_um2,1.90452e+06
mca_antenna,die_aspect,1.29358
mca_antenna,excepted_endpoints,0
mca_antenna,exceptions,3
mca_antenna,hold_slack_ns,0.132257
mca_antenna,period_ns,9
mca_antenna,power_mw,16.0985
mca_antenna,setup_slack_ns,0.426352
mca_antenna,synth_cells,14875
mca_antenna,timed_endpoints,13760
mca_antenna,wire_length_um,1.00116e+06
mca_top,bench_cell_cycles,2669
mca_top,cell_area_um2,600057
mca_top,cell_energy_nj,1830.73
mca_top,core_area_um2,1.04432e+07
mca_top,die_area_um2,1.04782e+07
mca_top,excepted_endpoints,12020
mca_top,exceptions,16
mca_top,hold_slack_ns,0.109138
mca_top,max_delays_ns,59
mca_top,period_ns,9
mca_top,power_mw,69.0919
mca_top,setup_slack_ns,0.583403
mca_top,synth_cells,20704
mca_top,timed_endpoints,35228
mca_top,wire_length_um,2.33529e+06
mca_top_c24,bench_cell_cycles,2672
mca_top_c24,bench_symbol_cells,24
mca_top_c24,cell_area_um2,915044
mca_top_c24,cell_energy_nj,1770.47
mca_top_c24,core_area_um2,1.16335e+07
mca_top_c24,die_area_um2,1.16703e+07
mca_top_c24,excepted_endpoints,19208
mca_top_c24,exceptions,16
mca_top_c24,hold_slack_ns,0.062257
mca_top_c24,max_delays_ns,59
mca_top_c24,period_ns,9
mca_top_c24,power_mw,69.7531
mca_top_c24,setup_slack_ns,0.557198
mca_top_c24,synth_cells,28387
mca_top_c24,timed_endpoints,55916
mca_top_c24,wire_length_um,4.08506e+06
