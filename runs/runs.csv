run,date,commit,stage,wns_core_ns,tns_core_ns,hold_ns,overflow,drc,area_um2
trial1_depth8,2026-12-20,uncommitted RTL before 4aa3a85,5_2_place,0.722,0.000,,,,
trial2_depth8,2026-12-20,ec6f80e,5_2_place,0.582,0.000,,,,
trial3_pads,2026-12-20,2d4b6dd,5_2_place,0.860,0.000,,,,
trial4_depth4,2026-12-20,6e54498,5_2_place,0.458,0.000,,,,965912
ir_place_pad_straps,2026-12-20,6e698cb with the pad straps of the next commit,5_2_place,0.736,0.000,,,,964633
cts_func_only,2026-12-20,eb61434 with uncommitted layout scripts,6_cts,0.768,0.000,-1.50,not routed,,
cts_all_modes,2026-12-20,eb61434 with uncommitted layout scripts,6_cts,1.022,0.000,0.100,not routed,,
route_first,2026-12-20,eb61434 with uncommitted layout scripts,7_route,1.037,0.000,-0.028,2,0,
route_eco,2026-12-20,6e698cb with uncommitted layout scripts,7_route,0.937,0.000,0.090,1,26,1044900
route_margin,2026-12-20,fe96b2e with uncommitted layout scripts,8_finish,0.929,0.000,0.070,1,26,1086100
signoff_first,2026-12-20,75e372b,8_finish,0.827,0.000,0.103,not recorded,,
timing_pad_edges,2026-12-20,eb8d5c0,8_finish,0.516,0.000,0.117,not recorded,,
bond_pads_in_rtl,2026-12-20,0a1efd7,8_finish,1.066,0.000,0.123,not recorded,26,
hot_first_grid,2026-12-20,31ae30d,7_route,1.066,0.000,0.123,not recorded,26,
hot_sram_straps,2026-12-20,31ae30d with the grid of the next commits,8_finish,1.061,0.000,0.104,not recorded,0,
signoff_second,2026-12-21,64a2a04,8_finish,0.567,0.000,0.132,not recorded,0,1089350
shift_hold_before,2026-12-21,a2177ae with the fixed outline and chain ends,6_cts,0.658,0.000,0.100,not routed,,
shift_hold_after,2026-12-21,a2177ae with the fixed outline and chain ends and routed_hold_margin 0.10,8_finish,1.059,0.000,0.079,not recorded,0,
route_classes_before,2026-12-21,a2177ae,8_finish,0.567,0.000,0.132,not recorded,0,
route_classes_after,2026-12-21,a2177ae with the routing margins and the ECO stage,8_finish,0.636,0.000,0.120,not recorded,0,
signoff_third,2026-12-21,7ada331,signoff,0.629,0.000,0.090,26,0,1068600
release_1_0,2026-12-21,fe7cf9c,signoff,0.629,0.000,0.090,26,0,1068600
eco_link_control,2026-12-21,77ce07d,signoff without drc,0.600,0.000,0.091,4,0,1075491
release_1_1,2026-12-22,8737ade,signoff,0.600,0.000,0.091,4,0,1075491
folded_signoff,2026-12-22,6177833,signoff,0.853,0.000,0.065,16,0,1080163
unit_cells_before,2026-12-22,6f93f50,5_2_place,0.599,0.000,,,,984354
unit_cells_after,2026-12-22,f7f258c,5_2_place,0.894,0.000,,,,886803
