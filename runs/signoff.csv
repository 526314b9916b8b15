name,figure,value
mca_antenna,bench_cell_cycles,2669
mca_antenna,cell_area_um2,288464
mca_antenna,core_area_um2,1.86468e+06
mca_antenna,die_area_um2,1.90452e+06
mca_antenna,excepted_endpoints,0
mca_antenna,exceptions,3
mca_antenna,hold_slack_ns,0.104397
mca_antenna,period_ns,10
mca_antenna,power_mw,19.7368
mca_antenna,setup_slack_ns,0.028376
mca_antenna,synth_cells,14544
mca_antenna,timed_endpoints,12976
mca_antenna,wire_length_um,913730
