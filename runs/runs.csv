run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place_merge_outline,qfm_merge,3_1_gplace (GPL-0301),,,,,not run,6877.5
place_scan_enable before,qfm_bank,3_4_dplace,-1537.4,-4189259.0,-9.7,not run,not run,5980.1
place_scan_enable before,qfm_merge,3_4_dplace,-1424.1,-6937066.3,-8.2,not run,not run,5718.7
place_top_scan_enable before,qfm_top,3_4_dplace,-175.3,,,not run,not run,
place_final,qfm_bank,3_4_dplace,0.0,0.0,-9.5,0,not run,5388.7
place_final,qfm_merge,3_4_dplace,0.0,0.0,-9.4,0,not run,5702.4
place_final,qfm_top,3_4_dplace,-16.2,-17.9,25.4,0,not run,52209.1
synth_evq_depth,qfm_bank,1_synth,,,,,not run,
place_set_conflict,qfm_bank,3_4_dplace,+335.2 (tag read paths),,,0,not run,5388.7
route_scan_enable before,qfm_bank,4_1_cts,-24.2,-2857.6,18.3,not run,not run,5851.8
route_scan_enable before,qfm_merge,4_1_cts (RSZ-0060),,,-54.9,not run,not run,
route_hold_cells before,qfm_merge,4_1_cts (RSZ-0060),,,-14.0,not run,not run,
route_memory_clock before,qfm_bank,6_final,0.0,0.0,18.8,0,0,5848.3
route_final,qfm_bank,4_1_cts,0.0,0.0,18.3,not run,not run,5843.3
route_final,qfm_bank,5_1_groute,0.0,0.0,17.6,0,not run,5846.1
route_final,qfm_bank,5_2_route,0.0,0.0,18.2,not run,0,5846.1
route_final,qfm_bank,6_final,0.0,0.0,18.2,not run,0,5846.1
route_final,qfm_merge,4_1_cts,0.0,0.0,16.0,not run,not run,6995.1
route_final,qfm_merge,5_1_groute,0.0,0.0,14.8,0,not run,7011.0
route_final,qfm_merge,5_2_route,0.0,0.0,14.3,not run,0,7011.0
route_final,qfm_merge,6_final,0.0,0.0,14.3,not run,0,7011.0
signoff_partitions round1,qfm_bank,6_final (electrical slew 73 pins; parasitics 356 nets),0.0,0.0,5.0,0,0,5872.1
signoff_partitions round2,qfm_bank,6_final (electrical slew 13 pins at 323 ps),0.0,0.0,7.1,0,0,5924.5
signoff_partitions final,qfm_bank,6_final,0.0,0.0,7.1,0,0,5924.5
signoff_partitions final,qfm_merge,6_final (gatesim from random start),0.0,0.0,4.8,0,0,7173.7
route_top first,qfm_top,6_final (ir 4.06%; 2 shorts),-94.3,-1583.3,4.1,0,2,53065.9
route_top second,qfm_top,6_final (ir 4.06%; 1 short; V6 spacing),-81.8,-161.1,7.6,0,2,53061.2
signoff_partitions frozen,qfm_bank,6_final,0.0,0.0,7.2,0,0,5897.7
signoff_partitions frozen,qfm_merge,6_final,0.0,0.0,3.9,0,0,7186.2
closure_partitions,qfm_bank,6_final (signoff --release PASS),0.0,0.0,6.1,0,0,5693.5
closure_partitions,qfm_merge,6_final (signoff --release PASS),0.0,0.0,5.4,0,0,6471.3
partition_growth scratch,qfm_merge,4_1_cts (chains on one gated clock; 2448 hold cells),,,,,not run,
closure_top committed grid,qfm_top,6_final (ir 3.95%/3.72%; 2 M6 shorts; 6 slew pins),,,,0,4,
closure_top 19375e3,qfm_top,6_final (ir 0.91%/0.76%; routing and lvs clean; 2 slew pins; drc clean),26.6,0.0,3.4,0,0,
eco_merge so_3,qfm_merge_eco,6_final (first pass database; 2 cells added; 5 M3 markers),0.0,0.0,,0,5,
top_power_grid calibration,qfm_top,ir estimate (previous grid and feed points; 4.06%/3.56%),,,,,not run,
top_power_grid A,qfm_top,ir estimate (M8/M9 2.0 at 6.0; M7 5.4 over partitions; 3.94%/1.20%),,,,,not run,
top_power_grid B,qfm_top,ir estimate (as A; M7 5.4 over the die; 2.08%/1.20%),,,,,not run,
top_power_grid B2,qfm_top,ir estimate (as B; one-row grid halo; 1.35%/1.20%),,,,,not run,
top_power_grid A2,qfm_top,ir estimate (as A; one-row grid halo; 1.35% VDD),,,,,not run,
top_power_grid C,qfm_top,ir estimate (centre M7 pair; M8 on pin pitch; 0.89%/0.78%),,,,,not run,
top_power_grid routed,qfm_top,6_final (previous partitions; ir 0.91%/0.74%; 2 M3 shorts),,,,0,2,
top_routing run 1,qfm_top,5_2_route (M7 keep-outs; 0 slew pins),-29.6,,18.6,0,1,
top_routing run 2,qfm_top,5_2_route (band repeaters 2261),-47.5,,23.9,0,0,
top_routing run 3,qfm_top,5_2_route (channel columns),-47.5,,23.9,0,0,
eco_merge so_4,qfm_merge_eco,6_final (first pass database; neighbours to router; 6 corner-spacing markers; 1 M3.S.6),0.0,0.0,,0,6,
so_topt scan-out band repeaters,qfm_top,6_final scratch (19375e3 placement; 2310 band repeaters; electrical PASS; signoff --only timing),2.6,0.0,3.6,0,0,
eco_merge so_ecot,qfm_merge_eco,6_final scratch (closure merge database; mend stage; routing and drc PASS; 2 cells added),12.9,0.0,5.4,0,0,
release 2 936a281,qfm_top,6_final (make signoff clean; all five configurations SIGNOFF PASS --release),38.3,0.0,7.5,0,0,
release 1 cec62a0,qfm_top,6_final (make signoff clean; top routing/lvs 2 M3 markers; records missing),38.4,0.0,6.9,0,2,
release 3 f07d5b0,qfm_top,6_final (make signoff clean with the locked limits beside the clone; all five configurations SIGNOFF PASS --release; figures equal release 2),38.3,0.0,7.5,0,0,
top-2 0eea2c8,qfm_top,5_3_eco (work build on release 3 partitions; slew limit in the flow's mode: 15 band links; 53 pins over 288 ps left),0.0,0.0,,0,0,
top-3 364da6e,qfm_top,6_final (work build on release 3 partitions; 8 threads; top sign-off passes all but levels and record; flow mode -9.9 ps on scan_in[17] to u_bank3),179.3,0.0,6.8,0,0,
top-4 364da6e+grid,qfm_top,6_final (work build: single-cut rail stacks on top-3 synthesis and release 3 partitions; 4 threads; route clean at pass 7; IR 0.990% VDD 0.964% VSS),179.0,0.0,7.4,0,0,
top-5 702fd8e,qfm_top,5_3_eco (work build: views with pin limits; placer and placement repair buffered partition nets: +1188 placement and 910 repair buffers; wire +4.4%; groute setup -3.9 ps; 59 pins over 288 ps; repair route DRT-1231 then 97 markers after the retry),-40.7,-40.7,30.0,0,97,
top-6 e13b89e,qfm_top,6_final (work build on release 3 partitions: views with pin limits; partition nets out of early repairs; single-cut rail stacks; route clean at pass 7; repair stage reroutes nothing; sign-off --only 8 checks pass; IR 0.966% VDD 0.761% VSS),175.5,0.0,7.1,0,0,
release 6 start 1 51af701,qfm_bank,6_final (drain-count RTL; sign-off slack FAIL: hold at FF on two scan hops of queue entry 0 after detailed route),11.1,0.0,-4.1,0,0,
release 6 start 2 cbcc242,qfm_top,6_final (bank with routed repair stage; sign-off slack FAIL: hold at FF on rast_valid to accepted; flow read +0.2 ps),,,-3.1,0,0,
release 6 f32fa87,qfm_bank,6_final (routed repair stage: 50 delay cells; 155 nets rerouted to 0 markers; signoff --release PASS),11.1,0.0,9.9,0,0,
release 6 f32fa87,qfm_merge,6_final (figures of release 1.2; signoff --release PASS),13.8,0.0,5.4,0,0,
release 6 f32fa87,qfm_top,6_final (routed repair stage: 4 hold buffers; route clean at pass 7; signoff --release PASS; IR 0.939% VDD 0.916% VSS),172.8,0.0,7.7,0,0,
