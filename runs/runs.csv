run,date,rtl,change,stage,core_wns_ns,core_tns_ns,smp_wns_ns,smp_tns_ns,cfg_wns_ns,cfg_tns_ns,hold_wns_ns,overflow,drc,utilization_pct,area_um2,cells_synth,cells_placed
synth-1,2026-12-20,a148f5c,first synthesis no margin,synthesis,-2.500,,-3.337,,3.344,,,,,,2495954,30450,
place-1,2026-12-20,4abef44,margin 3.0; floorplan pins and grid to the specification; density 0.6,detail place,1.717,0,1.499,0,4.183,0,0.588,not run,not run,45 (placer),2678440,31986,
place-2,2026-12-20,4abef44,regions for the west and east strips,detail place,0.410,0,-1.457,-9.446,4.693,0,0.412,not run,not run,46 (placer),2703140,31986,
place-3,2026-12-20,4abef44,repair buffers join their region before legalizing,detail place,0.739,0,-0.702,-2.165,4.693,0,0.412,4% of die over 100% (peak 1615%),not run,46 (placer),2703140,31986,
place-4,2026-12-20,4abef44,sample FIFO region at the capture gap; density 0.5,detail place,1.129,0,0.861,0,4.916,0,0.410,routes crowded (peak 144%),not run,46 (placer),2696332,31986,
place-5,2026-12-20,4abef44,regions for the clock and reset controller,detail place,1.427,0,1.523,0,4.828,0,0.410,not run,not run,46 (placer),2697190,31986,
place-6,2026-12-20,4abef44,synthesis margin 0.5,detail place,0.339,0,0.097,0,4.434,0,0.419,not run,not run,46 (placer),2689084,30160,
place-7,2026-12-20,4abef44,synthesis margin 2.0,detail place,1.124,0,-0.889,-2.360,3.911,0,0.511,not run,not run,46 (placer),2698505,30837,
place-8,2026-12-20,4abef44,margin 2.0; repair_timing and a second repair_design before legalizing,detail place,1.465,0,2.336,0,1.555,0,0.511,not run,not run,46 (placer),2691470,30837,
place-9,2026-12-20,4abef44,regions removed after global placement,detail place,2.023,0,2.336,0,3.870,0,0.511,not run,not run,46 (placer),2691470,30837,
place-10,2026-12-20,4abef44,as place-9 with margin 0.5,detail place,1.277,0,1.687,0,4.053,0,0.419,not run,not run,45 (placer),2685334,30160,
place-11,2026-12-20,4abef44,as place-9 with margin 3.0,detail place,2.872,0,3.685,0,4.810,0,0.410,not run,not run,46 (placer),2696554,31986,
place-12,2026-12-20,c38e85f,split adders in the RTL; margin 3.0; corrected budgets,detail place,2.478,0,1.575,0,4.128,0,0.409,trial route 2% of die over 100% (peak 135%),not run,45.5,2686206,29949,44380
place-13,2026-12-20,c38e85f,regions for channels A and B,detail place,2.046,0,1.792,0,4.272,0,0.447,none (global_route in the flow),not run,45.7,2696613,29949,45178
