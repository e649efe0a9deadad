run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
group_first_synth,acq_group,synthesis,0.22,,,,,505815,25582,group_first_placement
group_synth,acq_group,synthesis,0.12,,,,,469530,24267,group_first_placement
group_place_provisional,acq_group,placement,0.414,0.000,-0.689,,,585015,,group_first_placement
group_place_sized,acq_group,placement,0.650,0.000,-0.636,,,583760,27817,group_first_placement
group_place,acq_group,placement,0.938,0.000,-0.617,0,,583994,27691,group_first_placement
group_symbols32_synth,acq_group,synthesis,0.20,,,,,429125,22040,group_first_placement
group_symbols32_place,acq_group,placement,1.020,0.000,-0.641,,,535165,25266,group_first_placement
top_synth,acq_top,synthesis,0.03,,,,,687434,36945,top_first_placement
top_place_first,acq_top,placement,-2.820,-397.282,-0.356,,,905019,46424,top_first_placement
top_place_repaired,acq_top,placement,-0.163,-0.333,-0.348,,,890560,44853,top_first_placement
top_place_pins,acq_top,placement,0.151,0.000,-0.349,,,889892,44716,top_first_placement
top_place,acq_top,placement,-0.001,-0.001,-0.426,,,896569,45449,top_first_placement
group_place_trial_core,acq_group,placement,0.986,0.000,-0.634,,,534125,25236,group_route_closure
group_route_trial_core,acq_group,detailed route,0.747,0.000,0.100,0,0,555402,27397,group_route_closure
group_place,acq_group,placement,0.930,0.000,-0.634,,,534787,25184,group_route_closure
group_cts,acq_group,clock tree,0.838,0.000,0.084,,,550734,26529,group_route_closure
group_grt,acq_group,global route,0.785,0.000,0.100,0,,552869,26940,group_route_closure
group_route,acq_group,detailed route,,,,0,0,552869,26940,group_route_closure
group_signoff_route,acq_group,sign-off,0.848,,0.015,,0,554366,27096,group_signoff_eco
group_signoff_eco_first,acq_group,sign-off,0.778,,0.067,,0,562845,28043,group_signoff_eco
group_eco,acq_group,eco,0.640,0.000,0.100,,0,561002,27806,group_signoff_eco
group_signoff_eco,acq_group,sign-off,0.744,,0.100,,0,561002,27806,group_signoff_eco
group_signoff,acq_group,sign-off,0.744,,0.100,0,0,561002,27806,group_signoff
top_place_sram_middle,acq_top,placement,0.751,0.000,-0.433,,,899902,45459,top_route_closure
top_cts_sram_middle,acq_top,clock tree,-0.540,-45.754,0.081,,,930671,47921,top_route_closure
top_grt_sram_middle,acq_top,global route,,,,11610,,,,top_route_closure
top_grt_sram_corner,acq_top,global route,,,,5429,,,,top_route_closure
top_grt_channels_closed,acq_top,global route,,,,2972,,,,top_route_closure
top_route_regs_north,acq_top,detailed route,-1.250,-95.685,0.101,0,0,,50632,top_route_closure
top_grt_read_regions,acq_top,global route,,,,2911,,,,top_route_closure
top_grt_tie_cells,acq_top,global route,,,,617,,,,top_route_closure
top_place,acq_top,placement,0.580,0.000,-0.308,,,897986,45016,top_route_closure
top_cts,acq_top,clock tree,0.094,0.000,0.081,,,928407,47878,top_route_closure
top_grt,acq_top,global route,0.116,0.000,-0.084,0,,964484,51297,top_route_closure
top_route,acq_top,detailed route,0.228,0.000,-0.076,0,0,964484,51297,top_route_closure
top_signoff_route,acq_top,sign-off,0.133,,0.037,,0,988640,,top_route_closure
top_eco_islands,acq_top,eco,-1.178,,-0.082,,0,,,top_route_closure
top_signoff_eco_first,acq_top,sign-off,,,-0.074,,0,,,top_route_closure
top_eco,acq_top,eco,0.224,0.000,0.119,,0,988801,54333,top_route_closure
top_signoff_eco,acq_top,sign-off,0.128,,0.129,,0,988800,54333,top_route_closure
top_signoff_final,acq_top,sign-off,0.128,,0.126,,0,988900,54344,top_route_closure
top_eco_channel_repeaters,acq_top,sign-off,0.079,,0.107,,,991056,54401,top_slew_study
top_signoff,acq_top,sign-off,0.128,,0.126,0,0,988900,54344,top_signoff
top_regions_before_tree,acq_top,sign-off,-0.427,,0.134,,,973830,52742,top_slew_study
top_fp_first_route,acq_top,global route,0.137,0.000,0.100,0,0,983998,54612,top_floorplan_redesign
top_fp_first_signoff,acq_top,sign-off,0.371,,0.135,,,,,top_floorplan_redesign
top_fp_shared_ties,acq_top,global route,0.292,0.000,0.101,,,933993,47691,top_floorplan_redesign
group_scan_rows,acq_group,eco,0.567,0.000,0.129,,0,,29314,top_floorplan_redesign
group_scan_gate_order,acq_group,eco,0.742,0.000,0.131,,0,,27585,top_floorplan_redesign
group_signoff_rescan,acq_group,sign-off,0.786,,0.134,,0,558980,27585,top_floorplan_redesign
top_eco_redesign,acq_top,eco,0.321,0.000,0.111,,0,,48042,top_floorplan_redesign
top_signoff_redesign,acq_top,sign-off,0.283,,0.115,,0,927720,48042,top_floorplan_redesign
release_group,acq_group,sign-off,0.789,,0.134,,0,558984,27585,release
release_top,acq_top,sign-off,0.174,,0.114,,0,,47966,release
group_clock_buffer_sizing,acq_group,eco,0.742,0.000,0.131,,0,,27560,release
release2_group,acq_group,sign-off,0.792,,0.131,,0,,27560,release
release2_top,acq_top,sign-off,0.347,,0.134,,0,,47830,release
top_eco_keep_long_drivers,acq_top,eco,0.345,,0.134,,0,,,top_eco_hold_slew
release3_group,acq_group,sign-off,0.792,,0.131,,0,,27560,release
release3_top,acq_top,sign-off,0.345,,0.134,,0,,47942,release
hand_off_group,acq_group,sign-off,0.369,,0.112,,0,559684,27627,hand_off_fixes
hand_off_top,acq_top,sign-off,0.271,,0.134,,0,926841,47990,hand_off_fixes
release101_group,acq_group,sign-off,0.369,,0.112,,0,559684,27627,release
release101_top,acq_top,sign-off,0.271,,0.134,,0,926841,47990,release
eco_first,acq_top_eco,sign-off,0.155,,0.113,,,,,release_1_1_eco
eco_final,acq_top_eco,sign-off,0.298,,0.105,,0,938159,48976,release_1_1_eco
top_folded_rtl,acq_top,finish,0.520,0.000,0.129,,0,942325,48665,release_1_2
top_budget_repair,acq_top,finish,0.311,0.000,0.129,,0,968215,50632,release_1_2
release12_group,acq_group,sign-off,0.348,,0.133,,0,568308,28086,release_1_2
release12_top,acq_top,sign-off,0.125,,0.126,,0,953768,50235,release_1_2
eco121_in_place,acq_top_eco,eco route,,,,,0,953768,50235,release_1_2_1
eco121_first_trial,acq_top_eco,sign-off,-0.104,-0.104,,,,953768,50235,release_1_2_1
eco121_signoff,acq_top_eco,sign-off,0.119,,0.126,,0,953768,50235,release_1_2_1
release121_eco,acq_top_eco,sign-off,0.119,,0.126,,0,953768,50235,release
base13_top_grt,acq_top,global route,0.456,0.000,0.101,,,960984,49396,release_1_3_baseline
base13_old_repair_trial_grt,acq_top,global route,0.491,0.000,0.101,,,954979,48935,release_1_3_baseline
base13_old_repair_trial,acq_top,eco route,0.521,0.000,0.132,,,967743,50621,release_1_3_baseline
base13_group,acq_group,sign-off,0.348,,0.133,,0,568308,28086,release_1_3_baseline
base13_top,acq_top,sign-off,0.455,,0.122,,0,973094,51004,release_1_3_baseline
base13b_group,acq_group,sign-off,0.348,,0.133,,0,568308,28086,release_1_3_baseline
base13b_top,acq_top,sign-off,0.455,,0.122,,0,973094,51004,release_1_3_baseline
trial_report_fifo_gating,acq_top,sign-off power and slack,0.277,,0.130,,,952874,48320,release_1_3_baseline
r13_trial1_group,acq_group,routed (list and qualifier measures),0.441,0.000,0.120,,,567064,27968,release_1_3
r13_trial2_group,acq_group,routed (every measure),0.203,0.000,0.130,,,563540,27252,release_1_3
r13_trial2_top,acq_top,routed (every measure),0.448,0.000,0.126,,,927079,44885,release_1_3
r13_first_group,acq_group,sign-off (stopped run at 9553f2a),0.326,,0.123,,0,563890,27433,release_1_3
r13_first_top,acq_top,routed (stopped run at 9553f2a),-1.370,-4.534,0.127,,,914675,44037,release_1_3
r13_group,acq_group,sign-off,0.313,,0.128,,0,560492,27074,release_1_3
r13_top,acq_top,sign-off,0.451,,0.131,,0,923007,44638,release_1_3
r133_group,acq_group,sign-off (release run at b0839f8),0.313,,0.128,,0,560492,27074,release_1_3_repair
r133_top,acq_top,sign-off (release run at b0839f8),0.623,,0.120,,0,913218,43775,release_1_3_repair
