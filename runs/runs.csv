run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
antenna_first_placement,place,0.425,0.000,-0.951,-,-,966736
antenna_first_placement_scan_shift,place,22.183,0.000,-0.951,-,-,966736
antenna_placement_platform_views,place,0.413,0.000,-0.965,-,-,986544
antenna_placement_platform_views_scan_shift,place,21.983,0.000,-0.966,-,-,986544
trial_synthesis_top_12,synth,-1.24,-,-,-,-,687268
trial_synthesis_top_16,synth,-1.07,-63.7,-,-,-,755216
trial_synthesis_top_24,synth,-1.37,-,-,-,-,1057392
top_standin_placement,place,0.083,0.000,-0.248,-,-,8826641
top_first_placement,place,0.020,0.000,-0.517,-,-,8423423
top_first_placement_scan_shift,place,1.910,0.000,-0.517,-,-,8423423
