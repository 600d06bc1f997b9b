run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
p01_scan_data_timed,place,-6.58,-262.99,-,0.099,-,556010,50853
p02_no_placer_repair,place,-1.77,-25.38,-,0.099,-,491946,40460
p03_placer_repair_late,place,0.19,0.00,-,0.099,-,549511,49904
p04_placer_repair,place,0.11,0.00,-,0.099,-,550741,50400
p05_channels_held,place,0.37,0.00,0.30,0.0990,-,553485,50454
p06_scan_constraints,place,0.71,0.00,0.29,0.0983,-,555751,50444
p07_density_080,place,-0.02,-0.02,0.29,0.0993,-,548804,49697
p08_repair_after_placement,place,0.27,0.00,0.46,0.0983,-,491221,40389
p08_repair_after_placement_seed2,place,0.33,0.00,0.41,0.0992,-,492410,40472
p08_repair_after_placement_seed3,place,-0.09,-0.18,0.49,0.0992,-,490377,40218
p09_repair_after_density_070,place,0.47,0.00,0.53,0.0983,-,493092,40542
p10_repair_after_density_080,place,1.06,0.00,0.49,0.0999,-,486602,39766
p11_padding_2,place,0.65,0.00,0.54,0.0992,-,493657,40771
p11_padding_2_seed2,place,0.85,0.00,0.42,0.1000,-,492612,40594
p11_padding_2_seed3,place,0.37,0.00,0.45,0.0986,-,491129,40384
p12_padding_4,place,0.21,0.00,0.44,0.0988,-,493628,40783
p13_size_fixes,place,0.65,0.00,0.54,0.0992,-,493657,40771
r01_rotators_1,place,0.84,0.00,0.53,0.0999,-,525017,38970
r02_one_rotator_default,place,1.32,0.00,0.45,0.0988,-,516458,37151
c01_clock_trees,cts,0.05,0.00,0.10,-,-,535482,42948
g01_global_route_capacity,route,0.30,0.00,0.10,0,17,555399,45597
e01_routed_clock_balance,eco,0.03,0.00,0.11,0,17,557515,46021
q01_quick_signoff,eco,0.11,0.00,0.12,0,17,559955,46764
r03_one_rotator_routed,eco,-0.03,-0.05,0.10,0,17,563998,40901
r04_branch_balance,eco,0.09,0.00,0.14,0,17,563113,40842
f02_read_fences,route,-,-,-,1430,-,460539,37341
f03_fences_notch_free,route,-,-,-,113,-,-,-
f04_fences_north_free,route,-,-,-,443,-,-,-
r05_signoff_fixes,eco,0.35,0.00,0.14,0,17,564787,41098
r06_single_width_runs,eco,0.28,0.00,0.14,0,17,564619,41085
f05_run_stage_1000,eco,0.24,0.00,0.11,0,0,563190,43779
f06_leaf_span_200,eco,0.39,0.00,0.12,0,0,557785,43451
f07_gate_branch,route,0.19,0.00,0.10,0,0,552786,42827
f08_gate_branch_span_100,route,0.44,0.00,0.09,0,0,560381,43255
r07_arm_split,eco,0.48,0.00,0.11,0,0,553906,43059
r08_arm_above_strip,eco,0.57,0.00,0.11,0,0,553681,42919
f09_single_load_bypass,eco,0.40,0.00,0.12,0,0,552928,42892
f10_shift_budgets,eco,0.37,0.00,0.11,0,0,553480,42881
r09_closing_fixes,eco,0.07,0.00,0.11,0,0,554453,43043
r10_closing,eco,0.07,0.00,0.11,0,0,554453,43043
f20_branch_calls,eco,0.30,0.00,0.10,0,0,552112,42775
f21_runs_buf16,eco,0.11,0.00,0.10,0,0,551390,42630
f22_buf_trees,eco,0.30,0.00,0.10,0,0,551545,42408
r11_release_layout,eco,0.07,0.00,0.10,0,0,552440,42764
f23_gate_leaf_clkbuf,eco,0.07,0.00,0.10,0,0,552595,42743
r12_release,eco,0.07,0.00,0.10,0,0,552595,42743
d00_drop_flags_select,eco,0.07,0.00,0.10,0,0,552763,42759
d01_drop_flags,eco,0.07,0.00,0.10,0,0,552766,42759
l04_pin_buffer,eco,0.45,0.00,0.11,0,0,552064,44579
r18_release,eco,0.45,0.00,0.11,0,0,552064,44579
d02_read_dropped_t05,eco,0.45,0.00,0.11,0,0,552072,44580
r20_release,eco,0.45,0.00,0.11,0,0,552072,44580
t21_s3,final,0.305,0.00,0.11,0,0,534217,44938
r22_release,final,0.085,0.00,0.10,0,0,565210,44685
