run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
01_floorplan,floorplan,,,,,,815163
02_placement,detailed placement,-7.10,-2517,0.29,,,761215
03_prebuffer,detailed placement,-5.87,-2014,0.33,,,761215
04_scan_ports,detailed placement,-5.87,-2015,0.46,,,761215
05a_ripple_adders,detailed placement,-12.82,-4155,0.37,,,667529
05c_abc_adders,detailed placement,-4.64,-596,0.37,,,697705
06_retimed_rtl,detailed placement,-4.80,-111,0.37,,,797190
08_ring_fence,detailed placement,-5.04,-365,0.37,,,796717
07b_mutants,bench,,,,,,
09_first_route,global route,-1.14,,,141011,,796717
10_map_script,detailed placement,-0.25,-0.78,0.36,,,791111
11_array_fence,detailed placement,-3.50,-47.5,0.39,,,791111
12_compact_ring,global route,-1.72,-14.1,,161000,,791111
13_joint_negate,detailed placement,-1.09,-6.75,0.39,,,790325
14_placement_repair,global route,-0.13,-0.13,0.39,74382,,790325
15_wide_ring_block,global route,-0.93,-1.47,,111263,,790325
16_speed_script,global route,-0.95,-18.9,,30659,,810122
17_ring_west_wide_block,detailed placement failed,,,,,,795591
18_ring_west_block,detailed placement failed,,,,,,795591
19_even_placement,detailed placement failed,0.00,0.00,,,,795591
20_gated_flag_table,global route,0.00,0.00,0.10,72561,,770181
21b_flag_fence_thin_channel_b,global route,-0.14,-0.1,0.10,59653,,770181
21d_earlier_floorplan_routability,global route,-0.12,-0.1,0.10,62093,,770181
22a_coarse_fence_thin_channel_b,global route,-0.17,-0.7,0.10,59057,,770181
22c_flag_fence,global route,0.00,0.00,0.10,28881,,770181
23a_coarse_fence,global route,-1.54,-1.5,0.10,69783,,770181
23b_even_fences,global route,0.00,0.00,0.10,30131,,770181
23c_forty_iterations,global route,0.00,0.00,0.10,47334,,770181
24a_ring_block_west,global route,0.00,0.00,0.10,22711,,770181
25a_array_fence,detailed placement failed,,,,,,770181
25b_array_region,global route,0.00,0.00,0.10,112492,,770181
26a_channel_b_72um,clock tree failed (legalization),,,,,,770181
27_queue_fence,stopped with the machine before global route,,,,,,770181
28a_queue_fence,global route,-0.18,-1.1,0.10,80420,,770181
28b_joint_fence_three_boxes,global placement (stopped),,,,,,770181
28d_channel_b_79um_lane_fence,global route,0.05,0.00,0.10,61077,,770181
28e_channel_b_68um_lane_fence,global route,0.01,0.00,0.10,54702,,770181
28f_gaps_100um,global route,0.06,0.00,0.10,63890,,770181
28g_gaps_60um,global route,0.05,0.00,0.10,30132,,770181
28j_ring_wrapper_strips,global route,0.06,0.00,0.096,28885,,770181
28k_wrapper_strips_shared_density,global route,0.05,0.00,0.10,38255,,770181
28l_array_rows_fenced,global route,0.02,0.00,0.10,55932,,770181
29_run_24a_repeated,global route,0.04,0.00,0.10,22711,,770181
30_port_register_clocks,global route,0.06,0.00,0.10,23425,,770181
31b_fences_at_shared_density,global route,0.05,0.00,0.10,51849,,770181
32a_ring_wrappers_free,global route,0.05,0.00,0.10,17832,,770181
32b_fifty_route_iterations,global route,0.05,0.00,0.10,37823,,770181
33a_array_in_east_column,global route,0.05,0.00,0.10,46621,,770181
33b_array_in_channel_a,global route,0.05,0.00,0.10,40257,,770181
33c_array_split,global route,0.01,0.00,0.10,165077,,770181
33d_wider_middle_row_gaps,global route,0.06,0.00,0.10,18735,,770181
32c_cugr_router,global route (CUGR; 180888 wire overflow in its own measure),0.05,0.00,0.10,,,770181
34_overflowing_route_to_gds,detailed route (one pass),,,,17832,165919,770181
trial35_fences_of_several_boxes,global placement (old netlist; fences held to their bounding boxes),,,,,,770181
trial37_rectangular_fences,resize after placement,-2.82,,,,,630381
trial38_ring_at_channel_a_east_end,global route,,,,52051,,630381
35_size_revision_and_regions,global route,0.02,0.00,0.10,67027,,632417
trial39_ring_west_and_split_table,global route,,,,69458,,632417
trial40_gain_buffering_only_over_128_loads,global route,,,,21845,,632417
trial41_trees_built_from_placement,global route,0.04,0.00,0.10,11922,,632417
trial42_ring_block_west,global route,-0.74,-8.3,,2125,,632417
trial43_ring_fence_at_42_percent,global route,0.05,0.00,0.10,5222,,632417
trial44_ring_west_grant_logic_free,global route,0.06,0.00,0.10,5478,,632417
run37_release_25d473c,final,-3.21,-170.5,-0.59,5066,53991,632417
trial45_queue_fence,global route,,,,14890,,632417
trial46_fifty_congestion_iterations,global route,,,,6391,,632417
trial48_ring_west_42_percent,global route,-0.97,-24.6,0.10,2420,,632417
trial49_ring_west_60_percent,global route,-0.74,-8.3,0.10,2275,,632417
trial50_crossing_buffers,global route,-0.71,-8.5,0.10,2306,,632417
trial51_crossing_buffers_queue_fence,global route,-0.57,-6.8,0.10,2257,,632417
run38_release_631ba3a,final,-4.88,-539.7,-0.68,2275,2156,632417
trial54_ring_in_east_column,detailed route,0.06,0.0,0.10,965,2886,632417
trial55_eco_on_trial54_route,eco (global-route parasitics),-0.15,,0.08,965,2886,632417
trial56_joint_fine_one_density,global route,0.05,,0.10,694,,632417
run42_signoff_735a05e,final,-0.93,-5.37,-0.10,694,403,632417
run43_eco_corner_extraction_b51d0ea,final,-3.68,-65.47,-0.10,694,333,632417
trial57_second_eco_round_by_hand,eco (sign-off's extraction),-5.43,-44.26,0.10,694,320,632417
trial58_cts_sink_clusters_10_30um,clock tree,,,,,,632417
trial59_fitted_parasitics_on_run42_tree,global route,-0.15,-0.2,0.10,662,,632417
trial60_eco_second_round_with_diodes,eco (second round),,,0.10,694,1817,632417
trial61_clock_leaves_on_run42_placement,clock tree,,,,,,632417
trial62_diodes_at_global_route,global route (failed DPL-0036),,,,,,632417
trial63_trunks_met3_met4_only,detailed route (trunks only),,,,694,8572,632417
run44_c3f62c8,detailed route (stopped after 8 passes),-0.10,-0.1,0.10,723,1293,632417
run45_afe4e34,global route (stopped),-2.17,-7.9,0.10,18019,,632417
trial64_clock_leaves_legalized_alone,global route,-0.20,-0.2,0.09,1801,,632417
run46_c3f62c8_to_grt_6eb48ae_after,final,-0.79,-1.06,0.10,723,428,632417
trial65_repair_clock_nets_200,global route,-0.76,,-0.08,1249,,632417
trial67_synth_nordff,synthesis (rtl check on 1_synth.odb: 95 registers differ),,,,,,
trial68_synth_nordff_keep_flops,synthesis (rtl check on 1_synth.odb: 102 registers differ),,,,,,
run47_ba181d2,final,-2.99,-2.99,0.10,756,746,632417
run47b_ba181d2_eco0,final (ECO left out),0.02,0.00,0.07,756,631,632417
trial69_eco_acceptance_on_run47,ECO stage (round 1 dropped on its route; round 2 on the router's database),0.02,0.00,0.10,756,554,632417
run48_ae69a5b_eco0,final (ECO left out),0.12,0.00,0.07,834,297,634051
trial70_clock_crossings,global route (overflow in the report after the repair; first route 972),0.05,0.00,0.07,795,,634051
trial71_slew_margin_20,global route (overflow in the report after the repair; first route 972),0.05,0.00,0.09,1038,,634051
run49_91f37c8,final (ECO round 1 dropped; round 2 on the router's database),-0.20,-0.56,0.09,972,442,634051
run50b_0156b02_eco0,final (ECO left out; copy of run 50's build),0.20,0.00,0.06,862,214,634051
trial72_east_crossing_40um,global route (first route),,,,856,,634051
trial73_gated_port_registers,global route (overflow of the first route; setup and hold after the repair),0.05,0.00,0.07,839,,634051
run51_4c4bff5,final (ECO round 1 dropped; round 2 on the router's database),0.21,0.00,0.10,862,137,634051
run52_80d4a51,ECO stopped on DRT-1231 (resumed at aee61c9: both rounds dropped),0.26,,,839,120,634051
run52b_80d4a51_eco0,final (ECO left out; copy of run 52's build),0.26,0.00,-0.00,839,116,634051
trial74_jumpers_at_grt,global route (jumper-only antenna repair); detailed route unfinished,,,,839,,634051
run53_9d7ef1b,final (jumpers at the global route; both ECO rounds stopped on DRT-1231 and were dropped),0.30,0.00,-0.00,839,181,634051
run54_3f83164,global route (deferred joint start; stopped before the detailed route),,,,4403,,636504
trial75_run53_eco,ECO rerun with the unreachable net rerouted: round 1 routed to 254 against 190 and was dropped; the hold round kept (56 hold buffers),,,0.10,839,143,634051
run55_a053060,detailed route (stopped after 9 passes at 7019 violations),,,,1623,,632842
run56_69c9609,detailed route (descriptor output in the joint fence; stopped after 3 passes at 47679 violations),,,,1365,,632842
trial76_north_row_blockages,global placement (GPL-0301: blockages counted in every fence),,,,,,632842
run57_71f7a7b,final and sign-off (trial 77's build: queue fence; ECO round 1 dropped for setup -1.084 ns; the hold round kept: 24 hold buffers),-0.25,-0.40,0.10,969,258,632842
run58_77df82b,first global route (flag-search mends with the middle-row crossing fixes; stopped before the detailed route),0.00,,,3033,,
trial78_058980d,first global route (a second site of padding on the last-burst table's flops; reverted),,,,5774,,
trial79_430e60e,first global route (the last-burst table in a fence of its own; setup at the tree from the timing script),-0.05,-0.09,,957,,
run59_5279dae,detailed route pass 4 of 16 (the last-burst table in its own fence; stopped at 12999 violations when the revision was committed),-0.49,-3.6,0.10,925,12999,
run60_0e928b5,detailed route pass 13 of 16 (a clean clone of the RTL and flow of run 59; stopped at 253 violations once trial 83 had a better floorplan),-0.49,-3.6,0.10,925,253,
trial80_grid,first global route (middle row down 3.64 um onto the routing grid and coarse macros down 1.12 um; a grid origin that only moved the guides),,,,636,,
trial82_grid,first global route (as trial 80 with the south row raised 0.94 um),,,,563,,
trial83_0d2f428,first global route (middle row on the routing grid; rows cut 3.1 um from each macro; every row flush),,,,549,,
run61_0d2f428,detailed route 16 passes (trial 83's floorplan on the RTL of runs 59 and 60; setup and hold on the router's extraction at the ECO's start),-0.01,,0.06,549,346,
trial84_9dafc50,first global route (soft keep-out round ring5's south-east corner; RTL of 9dafc50),,,,591,,
run62_f166143,global route (mended flag search; table fence sized alone at 60%; stopped in the first detailed-route pass),-1.43,,,982,,
run63_951a007,global route (table and search fences split by area; RTL of f166143; setup after the repair at the global route on its parasitics; detailed route unfinished),-0.44,-1.7,,628,,
