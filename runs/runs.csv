run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,tracker_loop_ps,utilization_pct,record
synthesis_wq4,synthesis,-52.4,-4785.0,,,,21138.5,26630,,,first_synthesis.rst
synthesis_wq5,synthesis,-89.7,-4498.7,,,,21524.0,28360,,,first_synthesis.rst
placement_first,placement,71.2,0,20.5,0.098,not routed,23098,,106.0,48.7,placement_repair.rst
placement_repair_trial,placement,119.0,0,,0.098,not routed,23034,,128.3,,placement_repair.rst
placement_repair,placement,144.1,0,18.3,0.099,not routed,23039,34568,157.8,48.7,placement_repair.rst
placement_wq5_density062,placement,134.8,0,18.7,0.098,not routed,23504,36472,173.2,48.7,placement_density.rst
global_route_trial_density062,global route,101.5,0,,118 edges,not routed,23504,36472,170.5,48.7,placement_density.rst
placement_wq5_density045,placement,126.1,0,18.8,0.099,not routed,23537,36938,173.3,48.8,placement_density.rst
global_route_trial_density045,global route,111.2,0,,27 edges,not routed,23537,36938,177.1,48.8,placement_density.rst
global_route_trial_density075,global route,55.3,0,,159 edges,not routed,,36362,158.4,,placement_density.rst
cts_trial_scan_en_free,clock tree,-55.8,-4058.7,9.2,,not routed,,,,,clock_tree_and_route.rst
cts_trial_scan_en_hold_only,clock tree,101.1,0,9.2,,not routed,,,,,clock_tree_and_route.rst
route_first,detailed route,135.2,0,-30.7,0 (29 edges over derating),0,23838,39750,,48.9,clock_tree_and_route.rst
signoff_first,sign-off,135.2,0,1.3,0 (31 edges over derating),0,23838,39750,164.6,49.4,first_signoff.rst
a1_change1_eco,ECO route,121.1,0,,,0,23838,39750,143.2,,a1_eco_trial.rst
a1_both_scratch_a0,ECO route,114.3,0,,,0,,,122.7,,a1_eco_trial.rst
signoff_a0_hooks_first,sign-off,130.7,0,1.2,0,0,,,,,a0_rebuild_hooks.rst
signoff_a0_hooks,sign-off,107.2,0,13.7,0,0,23760,42303,130.1,49.7,a0_rebuild_hooks.rst
signoff_a1,sign-off,107.2,0,13.7,0,0,23760,42303,96.3,49.7,a1_respin.rst
clean_signoff,sign-off,107.2,0,13.7,0,0,23760,42303,96.3,49.7,clean_signoff.rst
synthesis_cg,synthesis,-33.5,-49.1,,,,20971.2,25172,,,clock_gating.rst
cts_cg_location_stitch,clock tree,63.6,0,19.2,,not routed,,,,,clock_gating.rst
cts_cg_gate_stitch,clock tree,126.3,0,20.0,,not routed,,,,47.6,clock_gating.rst
signoff_cg,sign-off,166.8,0,8.9,0 (69 gcells over derating),0,23238,38047,185.4,47.6,clock_gating.rst
decks_cg,sign-off decks,,,,,0,,,,,clock_gating.rst
record_cg,sign-off,166.8,0,8.9,0 (69 gcells over derating),0,23238,38047,185.4,47.6,views_check.rst
record_cg_a1,sign-off,165.1,0,9.5,0,0,23238,38047,163.3,47.6,a1_respin_cg.rst
release_first,sign-off (release),,,,,,,,,,release.rst
release_1_0,sign-off (release),166.8,0,8.9,0 (69 gcells over derating),0,23238,38047,185.4,47.6,release.rst
release_1_0_a1,sign-off (release),165.1,0,9.5,0,0,23238,38047,163.3,47.6,release.rst
record_1_1,sign-off,134.6,0,16.3,0 (1553 gcell edges over derating),0,22891,33513,283.8,47.2,power_area_recovery.rst
record_1_1_a1,sign-off,134.4,0,14.9,0,0,22891,33513,273.1,47.2,power_area_recovery.rst
release_1_1,sign-off (release),134.6,0,16.3,0 (1553 gcell edges over derating),0,22891,33513,283.8,47.2,release_1_1.rst
release_1_1_a1,sign-off (release),134.4,0,14.9,0,0,22891,33513,273.1,47.2,release_1_1.rst
g12_t1,sign-off slack (grade),78.0,0,-2.3,,,22858,32724,196.9,47.2,speed_grade.rst
g12_t2,sign-off slack (grade),91.9,0,11.0,,,,,208.5,47.2,speed_grade.rst
record_g12,sign-off (grade),68.7,0,10.7,0 (1629 gcell edges over derating),0,22896,33133,207.8,47.2,speed_grade.rst
g12_a1_trial,late-change trial (grade),,,111.6,,,,,132.7,,speed_grade.rst
release_1_2,sign-off (release),134.6,0,16.3,0 (1553 gcell edges over derating),0,22891,33513,283.8,47.2,release_1_2.rst
release_1_2_a1,sign-off (release),134.4,0,14.9,0,0,22891,33513,273.1,47.2,release_1_2.rst
release_1_2_g12,sign-off (release),68.7,0,10.7,0 (1629 gcell edges over derating),0,22896,33133,207.8,47.2,release_1_2.rst
record_g12b,sign-off (grade),63.3,0,10.0,0 (914 gcell edges over derating),0,22885,32975,201.1,47.2,speed_grade.rst
g12_a1_trial_b,late-change trial (grade),,,112.3,,,,,131.5,,speed_grade.rst
release_1_2b,sign-off (release),134.6,0,16.3,0 (1553 gcell edges over derating),0,22891,33513,283.8,47.2,release_1_2.rst
release_1_2b_a1,sign-off (release),134.4,0,14.9,0,0,22891,33513,273.1,47.2,release_1_2.rst
release_1_2b_g12,sign-off (release),63.3,0,10.0,0 (914 gcell edges over derating),0,22885,32975,201.1,47.2,release_1_2.rst
n80_v1,layout (derivative),,,,0 (461 gcell edges over derating),0,,,301.7,,narrow_derivative.rst
n80_v2,layout (derivative),,,,0 (431 gcell edges over derating),,,,259.1,59.4,narrow_derivative.rst
n80_v3,layout (derivative),,,,,,,,263.7,59.4,narrow_derivative.rst
n80_try4,sign-off (derivative),128.1,0,8.7,0 (431 gcell edges over derating),0,22903,,259.1,59.4,narrow_derivative.rst
n80_v5,layout (derivative),,,,,,,,273.0,,narrow_derivative.rst
n80_v5b,layout (derivative),,,,,,,,268.8,,narrow_derivative.rst
record_n80,sign-off (derivative),127.2,0,1.8,0 (497 gcell edges over derating),0,22902,33161,275.6,59.4,narrow_derivative.rst
n80_a1_trial,late-change trial (derivative),,,110.9,,,,,245.7,,narrow_derivative.rst
n80_drc_seed1,DRC draw (derivative),,,,,0,,,,,drc_coverage.rst
n80_drc_seed2,DRC draw (derivative),,,,,0,,,,,drc_coverage.rst
release_1_3,sign-off (release),134.6,0,16.3,0 (967 gcell edges over derating),0,22891,33513,283.8,47.2,release_1_3.rst
release_1_3_a1,sign-off (release),134.4,0,14.9,0,0,22891,33513,273.1,47.2,release_1_3.rst
release_1_3_g12,sign-off (release),63.3,0,10.0,0 (914 gcell edges over derating),0,22885,32975,201.1,47.2,release_1_3.rst
release_1_3_n80,sign-off (release),127.2,0,1.8,0 (497 gcell edges over derating),0,22902,33161,275.6,59.4,release_1_3.rst
m64_v1,layout (memory derivative),,,,0 (1011 gcell edges over derating),0,,,305.4,47.1,memory_derivative.rst
m64_v2_signoff,sign-off (memory derivative),165.5,0,-10.4,,0,22888,,307.3,47.1,memory_derivative.rst
m64_v7,sign-off (memory derivative),138.5,0,1.2,0 (730 gcell edges over derating),0,22902,,280.0,47.1,memory_derivative.rst
m64_v8,sign-off (memory derivative),,,-2.4,0 (730 gcell edges over derating),0,22902,,279.9,47.1,memory_derivative.rst
record_m64,sign-off (memory derivative),138.5,0,1.2,0 (730 gcell edges over derating),0,22902,32671,280.0,47.1,memory_derivative.rst
m64_a1_trial,late-change trial (memory derivative),,,94.3,,,,,214.3,,memory_derivative.rst
m64_drc_seed1,DRC draw (memory derivative),,,,,0,,,,,drc_coverage.rst
m64_drc_seed2,DRC draw (memory derivative),,,,,0,,,,,drc_coverage.rst
m64_drc_seed3,DRC draw (memory derivative),,,,,0,,,,,drc_coverage.rst
m64_drc_seed4,DRC draw (memory derivative),,,,,0,,,,,drc_coverage.rst
release_1_4,sign-off (release),134.6,0,16.3,0 (967 gcell edges over derating),0,22891,33513,283.8,47.2,release_1_4.rst
release_1_4_a1,sign-off (release),134.4,0,14.9,0,0,22891,33513,273.1,47.2,release_1_4.rst
release_1_4_g12,sign-off (release),63.3,0,10.0,0 (914 gcell edges over derating),0,22885,32975,201.1,47.2,release_1_4.rst
release_1_4_n80,sign-off (release),127.2,0,1.8,0 (497 gcell edges over derating),0,22902,33161,275.6,59.4,release_1_4.rst
release_1_4_m64,sign-off (release),138.5,0,1.2,0 (730 gcell edges over derating),0,22902,32671,280.0,47.1,release_1_4.rst
record_revb,sign-off (record),133.7,0,15.8,0 (ECO route of 36 nets),0,22893,33530,267.3,47.2,revision_b.rst
record_n80_h1,sign-off (record),127.2,0,12.5,0 (route stage unchanged; hold cells' nets routed incrementally),0,22902,33379,275.6,59.4,hold_fix.rst
record_m64_h1,sign-off (record),138.5,0,11.0,0 (route stage unchanged; hold cells' nets routed incrementally),0,22911,32819,280.0,47.1,hold_fix.rst
n80_a1_trial_h1,late-change trial (derivative),,,110.8,,,,,246.1,,hold_fix.rst
m64_a1_trial_h1,late-change trial (memory derivative),,,94.9,,,,,213.8,,hold_fix.rst
release_1_5,sign-off (release),134.6,0,16.3,0 (967 gcell edges over derating),0,22891,33513,283.8,47.2,release_1_5.rst
release_1_5_a1,sign-off (release),134.4,0,14.9,0,0,22891,33513,273.1,47.2,release_1_5.rst
release_1_5_g12,sign-off (release),63.3,0,10.0,0 (914 gcell edges over derating),0,22885,32975,201.1,47.2,release_1_5.rst
release_1_5_n80,sign-off (release),127.2,0,12.5,0 (497 gcell edges over derating; hold cells' nets routed incrementally),0,22902,33379,275.6,59.4,release_1_5.rst
release_1_5_m64,sign-off (release),138.5,0,11.0,0 (730 gcell edges over derating; hold cells' nets routed incrementally),0,22911,32819,280.0,47.1,release_1_5.rst
release_1_5_revb,sign-off (release),133.7,0,15.8,0 (ECO route of 36 nets),0,22893,33530,267.3,47.2,release_1_5.rst
release_1_6,sign-off (release),134.6,0,16.3,0 (967 gcell edges over derating),0,22891,33513,283.8,47.2,release_1_6.rst
release_1_6_a1,sign-off (release),134.4,0,14.9,0,0,22891,33513,273.1,47.2,release_1_6.rst
release_1_6_g12,sign-off (release),63.3,0,10.0,0 (914 gcell edges over derating),0,22885,32975,201.1,47.2,release_1_6.rst
release_1_6_n80,sign-off (release),127.2,0,12.5,0 (497 gcell edges over derating; hold cells' nets routed incrementally),0,22902,33379,275.6,59.4,release_1_6.rst
release_1_6_m64,sign-off (release),138.5,0,11.0,0 (730 gcell edges over derating; hold cells' nets routed incrementally),0,22911,32819,280.0,47.1,release_1_6.rst
release_1_6_revb,sign-off (release),133.7,0,15.8,0 (ECO route of 36 nets),0,22893,33530,267.3,47.2,release_1_6.rst
revb_flag_stages,flag paths at SS (analysis),,,,,,,,267.3,,revision_b.rst
revb_leaf_compare,changed clock leaf and scan-enable sinks against A0 (analysis),,,,,,,,,,revision_b.rst
record_reset,sign-off (record),111.9,0,4.7,0 (1392 gcell edges over derating),0,22807,31919,260.3,47.2,reset_faults.rst
record_reset_a1,sign-off (record),111.7,0,5.4,0 (ECO route of 40 nets),0,22807,31919,170.4,47.2,reset_faults.rst
record_reset_g12,sign-off (record),76.6,0,0.8,0 (1145 gcell edges over derating),0,23098,34283,255.3,47.2,reset_faults.rst
record_reset_n80,sign-off (record),136.9,0,12.5,0 (470 gcell edges over derating),0,22855,32592,278.3,59.3,reset_faults.rst
record_reset_m64,sign-off (record),81.5,0,14.1,0 (1073 gcell edges over derating),0,22988,34241,243.3,47.2,reset_faults.rst
record_reset_revb,sign-off (record),112.1,0,4.9,0 (ECO route),0,22809,31936,201.7,47.2,reset_faults.rst
record_close_g12,sign-off (record),29.9,0,18.7,0 (1344 gcell edges over derating),0,22918,33627,212.2,47.2,speed_grade.rst
record_close_m64,sign-off (record),126.6,0,4.6,0 (760 gcell edges over derating),0,22833,32100,276.0,47.2,memory_derivative.rst
record_close_revb,sign-off (record),112.1,0,4.9,0 (ECO route),0,22809,31936,200.6,47.2,revision_b.rst
record_trees,sign-off (record),120.8,0,8.8,0 (1141 gcell edges over derating),0,22853,32612,267.3,47.2,clock_trees.rst
record_trees_a1,sign-off (record),120.2,0,8.8,0 (ECO route of 40 nets),0,22853,32612,212.6,47.2,clock_trees.rst
record_trees_g12,sign-off (record),106.7,0,8.8,0 (1320 gcell edges over derating),0,22885,33377,261.7,47.2,clock_trees.rst
record_trees_n80,sign-off (record),128.2,0,13.9,0 (524 gcell edges over derating),0,22883,33655,232.5,59.3,clock_trees.rst
record_trees_m64,sign-off (record),110.4,0,12.6,0 (660 gcell edges over derating),0,22765,31947,286.4,47.2,clock_trees.rst
record_trees_revb,sign-off (record),120.7,0,8.9,0 (ECO route),0,22855,32629,237.5,47.2,clock_trees.rst
