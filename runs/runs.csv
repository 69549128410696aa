run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
layout_grid,2026-12-21,floorplan,,,,,,,
layout_place_first,2026-12-21,detailed placement,10.5,0.0,-13.2,0.0991,,10554.9,58911
layout_place_new_netlist,2026-12-21,detailed placement,-12.4,-12.4,-12.2,0.0985,,10514.7,57859
layout_place_repair,2026-12-21,detailed placement,62.2,0.0,-12.5,0.0985,,10486.1,57377
layout_place_margin_netlist,2026-12-21,detailed placement,63.8,0.0,-14.0,0.0985,,10476.3,56933
layout_place_48,2026-12-21,detailed placement,70.2,0.0,-13.4,,,9353.1,52001
layout_cts_hold15,2026-12-21,clock tree,62.1,0.0,9.4,,,,
layout_cts_hold5,2026-12-21,clock tree,62.1,0.0,6.4,,,,
layout_route_grid_first,2026-12-21,detailed route,62.9,0.0,6.8,0,8098,,
layout_route_grid_offset,2026-12-21,detailed route,63.3,0.0,6.4,0,4006,,
layout_route_clean,2026-12-21,final,74.8,0.0,0.5,0,0,10658.1,64577
layout_signoff_first,2026-12-21,sign-off layout items,88.4,0.0,-184.1,0,0,10658.1,64577
layout_final_leaf_order,2026-12-21,final,75.1,0.0,8.1,0,0,10053.2,57833
layout_signoff_full,2026-12-21,sign-off,106.9,0.0,0.7,0,0,10053.2,57833
layout_scaled_cap,2026-12-21,final scaled capacitance,88.1,0.0,10.3,0,0,10053.2,57833
layout_ir_wide_m9,2026-12-21,final,,,,0,8,,
layout_grid_ir_first,2026-12-21,final,72.1,0.0,8.4,0,0,10101.6,58367
layout_grid_ir,2026-12-21,final,61.6,0.0,6.9,0,0,10021.8,57509
layout_shift_hold,2026-12-21,final,73.7,0.0,6.8,0,0,10015.6,57559
layout_signoff_final,2026-12-21,sign-off,92.6,0.0,4.2,0,0,10016.0,57559
handoff_frozen,2026-12-21,hand-off views,81.3,,2.1,,,,57559
bti_o2,2026-12-21,sign-off,146.6,0.0,2.1,,2,10117.1,
bti_o3,2026-12-21,sign-off,56.7,0.0,2.0,,0,10046.4,
slack_o4,2026-12-21,sign-off slack,,,-32.6,,,,
slack_o6,2026-12-21,sign-off slack,67.9,0.0,4.0,,,,
layout_signoff_frozen,2026-12-21,sign-off,67.9,0.0,4.0,4,0,10042.9,58303
eco_kit_update,2026-12-21,sign-off,41.6,0.0,9.5,,0,10095.2,58593
release_1_0,2026-12-21,sign-off --release,67.9 / 41.6,0.0,4.0 / 9.5,,0,,58303 / 58593
layout_r1p1_trial,2026-12-22,sign-off,63.2,0.0,6.7,9,0,10035.7,58551
layout_r1p1,2026-12-22,sign-off --record,92.3,0.0,7.4,82,0,10334.1,60720
release_1_1,2026-12-22,sign-off --release,67.9 / 41.6 / 92.3,0.0,4.0 / 9.5 / 7.4,,0,,58303 / 58593 / 60720
release_1_1_1,2026-12-22,sign-off --release,67.9 / 41.6 / 92.3,0.0,4.0 / 9.5 / 7.4,,0,,58303 / 58593 / 60720
layout_r1p2_trial,2026-12-22,final (flow report),52.8,0.0,9.25,8,0,,60689
layout_r1p2_sequencer,2026-12-22,global route,,,,36,,,
layout_r1p2_facing,2026-12-22,sign-off,60.3,0.0,14.0,0,0,10674.3,59108
layout_r1p2,2026-12-23,sign-off --record,55.5,0.0,13.8,0,0,10693.5,59154
release_1_2,2026-12-23,sign-off --release,67.9 / 41.6 / 92.3 / 55.5,0.0,4.0 / 9.5 / 7.4 / 13.8,,0,,58303 / 58593 / 60720 / 59154
r1p2_start,2026-12-23,sign-off --release,55.5,0.0,13.8,0,0,10693.5,59154
eco_r1p2_run1,2026-12-23,ECO route (own extraction),36.5,0.0,14.4,347,0,,
eco_r1p2_run3,2026-12-23,ECO route (own extraction),39.9,0.0,11.1,164,0,,
eco_r1p2_run4,2026-12-23,ECO route (own extraction),-15.7,-15.7,14.0,69,0,,
eco_r1p2,2026-12-23,sign-off --only frozen placement routing timing,52.0,0.0,12.6,141,0,11014.0,61190
eco_r1p2_run6,2026-12-23,ECO route (own extraction),38.6,0.0,12.2,141,0,,
eco_r1p2_run7,2026-12-23,ECO route (own extraction),37.7,0.0,11.0,28,0,,
eco_r1p2_run8,2026-12-23,ECO route (own extraction),-14.6,-14.6,6.7,38,0,,
eco_r1p2_run7_signoff,2026-12-23,sign-off --only frozen placement routing timing,51.1,0.0,6.6,28,0,11034.0,61356
eco_r1p2_signoff,2026-12-23,sign-off --record,52.0,0.0,12.6,141,0,11014.0,61190
eco_r1p2_run9,2026-12-23,ECO route (own extraction),40.2,0.0,14.1,114,0,,
eco_r1p2_run10,2026-12-23,ECO route (own extraction),43.5,0.0,14.2,27,0,,
eco_r1p2_run11,2026-12-23,ECO route (own extraction),28.5,0.0,13.6,27,0,,
eco_r1p2_run12,2026-12-23,ECO route (own extraction),34.0,0.0,12.6,27,0,,
eco_r1p2_run13,2026-12-23,ECO detailed route (stopped),,,,27,4,,
eco_r1p2_run14,2026-12-23,ECO detailed route (stopped),,,,9,2,,
eco_r1p2_run15,2026-12-23,ECO route (own extraction),28.0,0.0,14.1,9,0,,
eco_r1p2_run16,2026-12-23,ECO route (own extraction),34.7,0.0,11.5,4,0,,
eco_r1p2_run17,2026-12-23,ECO route (own extraction),22.6,0.0,12.0,1,0,,
eco_r1p2_run18,2026-12-23,ECO route (own extraction),31.1,0.0,12.5,3,0,,
eco_r1p2_run19,2026-12-23,ECO route (own extraction),0.5,0.0,9.9,8,0,,
eco_r1p2_run20,2026-12-23,ECO route (own extraction),33.9,0.0,13.3,6,0,,
eco_r1p2_run21,2026-12-23,ECO route (own extraction),22.9,0.0,12.3,2,0,,
eco_r1p2_run22,2026-12-23,ECO route (own extraction),30.5,0.0,13.7,2,0,,
eco_r1p2_run23,2026-12-23,ECO route (own extraction),27.8,0.0,12.8,1,0,,
eco_r1p2_run24,2026-12-23,ECO route (own extraction),35.8,0.0,12.7,1,0,,
eco_r1p2_record,2026-12-23,sign-off --record,52.1,0.0,12.2,1,0,10968.2,60630
release_1_2_1,2026-12-24,make signoff (clean checkout; bti_r1p2_eco at the release bars),52.1,0.0,12.2,1,0,10968.2,60630
reset_mends_layout_bti,2026-12-24,final (flow),60.8,0.0,,2,0,,
reset_mends_layout_r1p1,2026-12-24,final (flow),58.8,0.0,,13,0,,
reset_mends_layout_r1p2,2026-12-24,final (flow),48.2,0.0,,0,0,,
reset_mends_eco_kit,2026-12-24,ECO route (own extraction),19.7,0.0,11.0,,0,,
reset_mends_eco_r1p2,2026-12-24,ECO route (own extraction),24.6,0.0,7.2,13,0,,
reset_mends_bti_r1p2_record,2026-12-24,sign-off --record,59.8,0.0,8.2,0,0,10771.6,60056
reset_mends_bti_record,2026-12-24,sign-off --record,73.3,0.0,7.5,2,0,9994.7,57529
reset_mends_bti_eco_record,2026-12-24,sign-off --record,32.8,0.0,10.2,,0,10046.0,57818
reset_mends_bti_r1p2_eco_record,2026-12-24,sign-off --record,44.1,0.0,9.8,13,0,11051.7,61626
reset_mends_bti_r1p1_record,2026-12-24,sign-off --record,67.9,0.0,6.7,13,0,10302.4,60747
tracker_count_layout_bti,2026-12-24,final (flow),62.9,0.0,,9,0,,
tracker_count_layout_r1p1,2026-12-24,final (flow),56.7,0.0,,3,0,,
tracker_count_layout_r1p2_unchanged,2026-12-24,sign-off timing (hold reports only),,,1.9,,,,
tracker_count_layout_r1p2_hold13,2026-12-24,sign-off slack check,58.9,0.0,10.6,4,,,
tracker_count_layout_r1p2,2026-12-24,final (flow),53.2,0.0,,4,0,,
tracker_count_eco_r1p2,2026-12-24,sign-off slack check,60.8,0.0,13.1,0,,,
tracker_count_bti_record,2026-12-24,sign-off --record,73.7,0.0,7.2,9,0,10056.9,58471
tracker_count_bti_eco_record,2026-12-24,sign-off --record,38.6,0.0,9.8,,0,10108.5,58681
tracker_count_bti_r1p1_record,2026-12-24,sign-off --record,63.1,0.0,4.6,3,0,10188.7,56504
tracker_count_bti_r1p2_record,2026-12-24,sign-off --record,58.9,0.0,13.1,4,0,10739.9,60126
tracker_count_bti_r1p2_eco_record,2026-12-24,sign-off --record,60.8,0.0,13.1,0,0,11016.8,61653
tracker_count_layout_r1p2_hold20,2026-12-24,final (flow),,,,6,,,
tracker_count_eco_r1p2_passes10,2026-12-24,ECO route (count from the report),,,,6,,,
tracker_count_eco_r1p2_passes30_report,2026-12-24,ECO route (count from the report),,,,1,,,
queue_closure_passes_r1p2,2026-12-24,global route (30 incremental passes after the flow's last route; taken back),,,,4,,,
queue_closure_reroute_r1p2,2026-12-24,global route (10 passes routing the marked nets again; taken back),,,,4,,,
queue_closure_layout_r1p2,2026-12-24,final (flow),55.2,0.0,,0,0,,
queue_closure_bti_r1p2_record,2026-12-24,sign-off --record,61.8,0.0,11.3,0,0,10754.7,60086
queue_closure_eco_r1p2,2026-12-24,sign-off slack check,45.1,0.0,11.2,0,,,
queue_closure_bti_r1p2_eco_record,2026-12-24,sign-off --record,45.1,0.0,11.2,0,0,11031.3,61608
release_bars_bti,2026-12-25,make signoff (clean clone A; bti at the release bars),73.7,0.0,7.2,,0,10056.9,58471
release_bars_bti_r1p2_eco,2026-12-25,make signoff-r1p2-eco (clean clone C; release bars),45.1,0.0,11.2,0,0,11031.3,61608
release_bars_bti_r1p2,2026-12-25,sign-off --release (clean clone B; SIGNOFF FAIL: no frozen DEF in the clone),61.8,0.0,11.3,0,0,10754.7,60086
release_bars_all_bti,2026-12-25,make signoff (clean clone of 9dc7e1d; bti at the release bars),73.7,0.0,7.2,9,0,10056.9,58471
release_bars_all_bti_eco,2026-12-25,make signoff (clean clone of 9dc7e1d; bti_eco at the release bars),38.6,0.0,9.8,,0,10108.5,58681
release_bars_all_bti_r1p1,2026-12-25,make signoff (clean clone of 9dc7e1d; bti_r1p1 at the release bars),63.1,0.0,4.6,3,0,10188.7,56504
release_bars_all_bti_r1p2,2026-12-25,make signoff (clean clone of 9dc7e1d; bti_r1p2 at the release bars),61.8,0.0,11.3,0,0,10754.7,60086
release_bars_all_bti_r1p2_eco,2026-12-25,make signoff (clean clone of 9dc7e1d; bti_r1p2_eco at the release bars),45.1,0.0,11.2,0,0,11031.3,61608
