run,stage,design,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
01a,detailed placement,stand-in netlist,-4.9,-9.8,18.4,0.100,not routed,5978.0,55.6,01_stand_in_flow.rst
01b,detailed placement,stand-in netlist,-7.6,-15.3,18.3,,not routed,5970.5,54.0,01_stand_in_flow.rst
02,early sign-off,stand-in netlist,,,,,not routed,,,02_early_constraints.rst
03,detailed placement,RTL 656a905,101.4,0.0,-8.4,0.099,not routed,6754.8,53.3,03_rtl_placement.rst
04,equivalence,RTL 45e8940,,,,,not routed,,,04_equivalence.rst
04,clock tree,RTL 656a905,76.2,0.0,15.0,,not routed,7486.8,54.5,04_clock_tree.rst
05a,detailed route,RTL 656a905,96.6,0.0,-125.7,0,1,7411.8,54.3,05_shift_hold.rst
05b,detailed route,RTL 656a905,72.9,0.0,7.4,0,1,7708.8,55.0,05_shift_hold.rst
06,whole sign-off,RTL 656a905,79.4,0.0,8.3,0,1,7708.8,55.0,06_first_signoff.rst
06b,detailed route,RTL 45e8940,91.3,0.0,10.8,0,1,8337.8,56.5,06_first_signoff.rst
07,detailed route,RTL 45e8940,60.6,0.0,12.4,0,0,8352.8,55.1,07_layout_faults.rst
08,detailed route,RTL 45e8940 flow 26d1152,67.7,0.0,3.8,0,0,8155.9,53.8,08_core_size.rst
09,whole sign-off,RTL e82d9cf flow 5bb2583,111.0,0.0,5.8,0,0,8174.3,53.8,09_leaf_gates_signoff.rst
10,whole sign-off,RTL f32297c flow 5921c95,101.6,0.0,3.6,0,0,8110.6,53.7,10_closure_signoff.rst
11,release,RTL f32297c release 5d8d23a,101.6,0.0,3.6,0,0,8110.6,53.7,11_release_1_0.rst
12,hold ECO,RTL f32297c ECO 318b5e5,101.6,0.0,12.3,0,not run,8127.9,53.7,12_hold_eco.rst
13,whole sign-off,RTL f32297c ECO feeab1e,101.6,0.0,12.3,0,0,8127.9,53.7,13_eco_signoff_gatesim.rst
14,whole sign-off,RTL f32297c ECO 685623d,101.6,0.0,12.3,0,0,8127.9,53.7,14_release_1_1_signoff.rst
15,release,RTL f32297c release 213fbcf,101.6,0.0,12.3,0,0,8127.9,53.7,15_release_1_1.rst
16,own checks,RTL f32297c bench b892b0f,101.6,0.0,12.3,0,0,8127.9,53.7,16_bench_faults.rst
17,layout,RTL 91ad199 flow aaab986,45.3,0.0,7.6,0,0,9759.8,54.6,17_forty_columns.rst
18,whole sign-off,RTL 91ad199 flow a07514f,65.2,0.0,6.2,0,0,9759.8,54.6,18_first_signoff_2_0.rst
19,faults check,RTL 91ad199 flow 29e687d,65.2,0.0,6.2,0,0,9759.8,54.6,18_first_signoff_2_0.rst
20,idle-power check with root gates open,RTL 91ad199 flow a07514f,,,,,,9759.8,54.6,20_root_gates_open.rst
21,own checks,RTL 91ad199 bench faults 9d34697,,,,,,,,21_reset_checks_faults.rst
22,bench,RTL 91ad199 case queue_stall,,,,,,,,22_run_queue_stall.rst
23,views,RTL 91ad199 flow 8f73cb9,,,,,,9759.8,54.6,23_extracted_views.rst
24,whole sign-off,RTL 91ad199 flow 5abc7f0,65.2,0.0,6.2,0,0,9759.8,54.6,24_signoff_2_0.rst
25,release run,RTL 91ad199 flow 765d798,65.2,0.0,6.2,0,0,9759.8,54.6,25_release_2_0.rst
26,router's timer with gate inputs on one signal together and apart,RTL 91ad199 flow ebd3034,53.5,,6.6,,,9759.8,54.6,26_joint_inputs.rst
27,unit tests,RTL 91ad199 tests 7f7f66d,,,,,,,,27_unit_tests.rst
28,bench,RTL 548157c runs line_rate and enable_restart,,,,,,,,28_seams_and_enable.rst
29,bench reset trials,RTL 548157c and release 2.0 bench 7eb1c3b,,,,,,,,29_reset_answers.rst
30,layout,RTL 7d7b251 flow 7d7b251,67.1,0.0,9.7,0,0,9896.2,54.9,30_mended_layout.rst
31,own checks,RTL 8c97a04 bench faults at ring 10 ns,,,,,,,,31_bench_faults_10ns.rst
33,bench reset trials,RTL 09d1f04 and release 2.0 bench 09d1f04,,,,,,,,33_reset_readback.rst
32,whole sign-off,RTL 7d7b251 flow af86dc5,72.0,0.0,7.2,0,0,9896.2,54.9,32_signoff_mended.rst
