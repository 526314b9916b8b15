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
antenna_first_route,route,-0.007,-0.013,-0.273,0,0,-
antenna_port_buffers,route,-0.023,-0.043,0.027,0,0,1006484
antenna_extracted_repair,eco,0.028,0.000,0.104,0,0,1008890
antenna_first_signoff,signoff,0.028,0.000,0.104,0,0,1008890
antenna_clock_padding,final,-0.087,-0.257,0.045,-,0,-
top_backend,cts,0.593,0.000,0.100,-,-,8456095
top_backend_scan_shift,cts,2.319,0.000,0.100,-,-,8456095
top_backend,route,0.633,0.000,0.077,0,0,8460131
top_backend_scan_shift,route,2.640,0.000,0.077,0,0,8460131
top_backend,final,0.633,0.000,0.131,0,0,8465811
top_backend_scan_shift,final,2.379,0.000,0.131,0,0,8465811
antenna_signoff,signoff,0.028,0.000,0.104,0,0,1904521
flat_timing_first_budget,flat,0.530,0.000,0.009,-,-,-
top_signoff,signoff,0.778,0.000,0.092,0,0,10478264
top_common_chain_first_budget,flat,0.530,0.000,-0.010,-,-,-
top_second_budget_trial,flat,0.976,0.000,0.066,-,-,-
closure_antenna_signoff,signoff,1.016,0.000,0.130,0,0,1904521
closure_top_signoff,signoff,0.881,0.000,0.104,0,0,10478214
closure_flat_second_budget,flat,0.746,0.000,0.103,-,-,-
spares_decap_antenna,final,0.821,0.000,0.117,-,0,-
spares_decap_top,final,0.657,0.000,0.121,-,0,-
spares_decap_top_scan_shift,final,3.310,0.000,0.121,-,0,-
spares_decap_flat,flat,0.657,0.000,0.121,-,-,-
release_1_0_1_antenna_signoff,signoff,1.057,0.000,0.131,0,0,1904521
release_1_0_1_top_signoff,signoff,0.825,0.000,0.107,0,0,10478214
release_1_0_1_flat_second_budget,flat,0.657,0.000,0.121,-,-,-
eco_1_1_top,final,0.567,0.000,0.121,-,0,-
eco_1_1_top_scan_shift,final,3.310,0.000,0.121,-,0,-
release_1_1_candidate_antenna_signoff,signoff,1.057,0.000,0.131,0,0,1904521
release_1_1_candidate_top_signoff,signoff,0.737,0.000,0.107,0,0,10478214
release_1_1_candidate_flat_second_budget,flat,0.567,0.000,0.121,-,-,-
release_1_1_antenna_signoff,signoff,1.057,0.000,0.131,0,0,1904521
release_1_1_top_signoff,signoff,0.737,0.000,0.107,0,0,10478214
release_1_1_flat_second_budget,flat,0.567,0.000,0.121,-,-,-
release_1_2_antenna_signoff,signoff,0.787,0.000,0.128,0,0,1904521
release_1_2_top_signoff,signoff,0.825,0.000,0.114,0,0,10478214
release_1_2_flat_second_budget,flat,0.667,0.000,0.055,-,-,-
grade_9p0_antenna_signoff_timing,signoff,-0.213,-0.602,0.128,-,-,-
grade_9p0_top_signoff_timing,signoff,-0.175,-1.324,0.114,-,-,-
grade_9p0_flat_second_budget,flat,-0.333,-7.131,0.055,-,-,-
release_1_2_top_extra_drc,signoff,-,-,-,-,0,-
period_rebuild_antenna_signoff,signoff,0.787,0.000,0.128,0,0,1904521
period_rebuild_top_signoff,signoff,0.825,0.000,0.114,0,0,10478214
butterfly_twiddle_before,place,0.380,0.000,-0.791,-,-,992816
butterfly_twiddle_before,final,-0.068,-0.068,0.062,-,0,-
butterfly_twiddle,place,0.402,0.000,-0.773,-,-,992967
butterfly_twiddle,final,0.049,0.000,0.053,-,0,-
butterfly_twiddle_antenna_signoff_timing,signoff,0.188,0.000,0.132,-,-,-
results_skid_before_top_placement,place,-0.384,-0.482,-0.372,-,-,537995
results_skid_top_placement,place,0.129,0.000,-0.362,-,-,546158
results_skid_before_top_signoff_timing,signoff,0.366,0.000,0.105,-,-,-
results_skid_top_signoff_timing,signoff,0.473,0.000,0.093,-,-,-
results_skid_before_flat,flat,0.167,0.000,0.088,-,-,-
results_skid_flat,flat,0.324,0.000,0.053,-,-,-
metrics_moments_main_top_signoff_timing,signoff,0.366,0.000,0.105,-,-,-
metrics_moments_top_signoff_timing,signoff,0.460,0.000,0.095,-,-,-
metrics_moments_main_flat_second_budget,flat,0.167,0.000,0.088,-,-,-
metrics_moments_flat_second_budget,flat,0.268,0.000,0.004,-,-,-
metrics_moments_merged_top_signoff_timing,signoff,0.427,0.000,0.113,-,-,-
metrics_moments_merged_flat_second_budget,flat,0.290,0.000,0.088,-,-,-
results_skid_merged_top_placement,place,-1.184,-2.332,-0.367,-,-,544162
results_skid_merged_top_signoff_timing,signoff,0.400,0.000,0.110,-,-,-
results_skid_merged_flat,flat,0.250,0.000,0.121,-,-,-
results_skid_main_metrics_top_signoff_timing,signoff,0.483,0.000,0.118,-,-,-
results_skid_main_metrics_flat,flat,0.266,0.000,0.070,-,-,-
grade_rebuild_1_2_rtl_antenna,final,-0.068,-0.068,0.399,-,0,-
grade_rebuild_1_2_rtl_top,final,0.336,0.000,0.378,-,0,-
grade_rebuild_1_2_rtl_flat,flat,0.167,0.000,0.088,-,-,-
grade_budget_measure_flat,flat,0.266,0.000,0.070,-,-,-
grade_budget_first_flat,flat,-0.222,-2.731,0.120,-,-,-
grade_budget_second_flat,flat,0.121,0.000,0.128,-,-,-
release_1_3_antenna_signoff,signoff,0.442,0.000,0.132,0,0,1904521
release_1_3_top_signoff,signoff,0.628,0.000,0.115,0,0,10478214
release_1_3_flat_second_budget,flat,0.121,0.000,0.128,-,-,-
release_1_3_antenna_timing_10p0,signoff,1.442,0.000,0.132,-,-,-
release_1_3_top_timing_10p0,signoff,1.628,0.000,0.115,-,-,-
release_1_3_top_extra_drc,signoff,-,-,-,-,0,-
release_1_3_1_antenna_signoff,signoff,0.442,0.000,0.132,0,0,1904521
release_1_3_1_top_signoff,signoff,0.628,0.000,0.115,0,0,10478214
release_1_3_1_flat_second_budget,flat,0.121,0.000,0.128,-,-,-
release_1_4_top_spare_eco,eco,0.580,0.000,0.347,-,0,-
release_1_4_antenna_signoff,signoff,0.442,0.000,0.132,0,0,1904521
release_1_4_top_signoff,signoff,0.628,0.000,0.115,0,0,10478214
release_1_4_flat_second_budget,flat,0.121,0.000,0.128,-,-,-
release_1_4_top_extra_drc,signoff,-,-,-,-,0,-
top_c24_placement_1,place,-0.246,-0.246,-0.312,-,-,11670275
top_c24_placement_2,place,-1.046,-5.920,-0.353,-,-,11670275
top_c24_placement_3,place,-0.128,-0.190,-0.299,-,-,11670275
top_c24_eco_3,eco,0.354,0.000,0.316,-,0,-
top_c24_placement_4,place,-0.158,-0.594,-0.391,-,-,11670275
top_c24_eco_4,eco,0.502,0.000,0.344,-,0,-
top_c24_flat_4,flat,0.108,0.000,0.337,-,-,-
release_1_5_antenna_signoff,signoff,0.442,0.000,0.132,0,0,1904521
release_1_5_top_signoff,signoff,0.628,0.000,0.115,0,0,10478214
release_1_5_top_c24_signoff,signoff,0.589,0.000,0.072,0,0,11670275
release_1_5_top_c24_flat_second_budget,flat,0.108,0.000,0.122,-,-,-
release_1_5_top_c24_10ns,signoff,1.589,0.000,0.072,-,-,-
release_1_5_top_c24_extra_drc,signoff,-,-,-,-,0,-
layout_1_6_antenna_eco_1,eco,0.299,0.000,0.125,-,0,-
layout_1_6_top_eco_1,eco,0.489,0.000,0.125,-,0,-
layout_1_6_top_c24_eco_1,eco,0.175,0.000,0.119,-,0,-
layout_1_6_top_eco_2,eco,0.546,0.000,0.136,-,0,-
layout_1_6_top_flat_2,flat,0.104,0.000,0.136,-,-,-
layout_1_6_top_c24_route_2,route,-,-,-,-,1,-
layout_1_6_top_c24_eco_3,eco,0.114,0.000,0.124,-,0,-
layout_1_6_top_c24_flat_3,flat,-0.183,-0.974,0.128,-,-,-
layout_1_6_top_c24_flat_4,flat,0.156,0.000,0.051,-,-,-
layout_1_6_top_c24_eco_5,eco,0.494,0.000,0.112,-,0,-
layout_1_6_top_c24_flat_5,flat,0.104,0.000,0.004,-,-,-
release_1_6_antenna_signoff,signoff,0.426,0.000,0.132,0,0,1904521
release_1_6_top_signoff,signoff,0.583,0.000,0.109,0,0,10478214
release_1_6_top_c24_signoff,signoff,0.557,0.000,0.062,0,0,11670275
release_1_6_antenna_timing_10p0,signoff,1.426,0.000,0.132,-,-,-
release_1_6_top_timing_10p0,signoff,1.583,0.000,0.109,-,-,-
release_1_6_top_c24_timing_10p0,signoff,1.557,0.000,0.062,-,-,-
release_1_6_top_extra_drc,signoff,-,-,-,-,0,-
release_1_6_top_c24_extra_drc,signoff,-,-,-,-,0,-
