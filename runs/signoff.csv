name,figure,value
mca_antenna,bench_cell_cycles,2669
mca_antenna,cell_area_um2,288234
mca_antenna,core_area_um2,1.86468e+06
mca_antenna,die_area_um2,1.90452e+06
mca_antenna,die_aspect,1.29358
mca_antenna,excepted_endpoints,0
mca_antenna,exceptions,3
mca_antenna,hold_slack_ns,0.131344
mca_antenna,period_ns,10
mca_antenna,power_mw,20.1266
mca_antenna,setup_slack_ns,1.05656
mca_antenna,synth_cells,14561
mca_antenna,timed_endpoints,12976
mca_antenna,wire_length_um,961712
mca_top,bench_cell_cycles,2669
mca_top,cell_area_um2,584603
mca_top,core_area_um2,1.04432e+07
mca_top,die_area_um2,1.04782e+07
mca_top,excepted_endpoints,11812
mca_top,exceptions,16
mca_top,hold_slack_ns,0.107273
mca_top,max_delays_ns,50
mca_top,period_ns,10
mca_top,power_mw,94.2611
mca_top,setup_slack_ns,0.737378
mca_top,synth_cells,20174
mca_top,timed_endpoints,34792
mca_top,wire_length_um,2.22143e+06
