name,figure,value
mca_antenna,bench_cell_cycles,2669
mca_antenna,cell_area_um2,300555
mca_antenna,cell_energy_nj,422.139
mca_antenna,core_area_um2,1.86468e+06
mca_antenna,die_area_um2,1.90452e+06
mca_antenna,die_aspect,1.29358
mca_antenna,excepted_endpoints,0
mca_antenna,exceptions,3
mca_antenna,hold_slack_ns,0.127719
mca_antenna,period_ns,10
mca_antenna,power_mw,14.357
mca_antenna,setup_slack_ns,0.786827
mca_antenna,synth_cells,15041
mca_antenna,timed_endpoints,13566
mca_antenna,wire_length_um,1.00962e+06
mca_top,bench_cell_cycles,2669
mca_top,cell_area_um2,581439
mca_top,cell_energy_nj,1813.8
mca_top,core_area_um2,1.04432e+07
mca_top,die_area_um2,1.04782e+07
mca_top,excepted_endpoints,11912
mca_top,exceptions,16
mca_top,hold_slack_ns,0.113732
mca_top,max_delays_ns,50
mca_top,period_ns,10
mca_top,power_mw,61.6874
mca_top,setup_slack_ns,0.825414
mca_top,synth_cells,20362
mca_top,timed_endpoints,34852
mca_top,wire_length_um,2.27335e+06
