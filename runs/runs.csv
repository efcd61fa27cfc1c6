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
route-14,2026-12-20,c38e85f,first pass: stock tree; repair at both corners; route; antennas at 30% margin; fill and decap,GDS,1.261,0,1.969,0,4.329,0,0.099 (ff),no overflow,0 (router); 39 npc.2 at sign-off,46.0,2716275,29949,46560
route-15,2026-12-20,c38e85f..96d33a9 (changed between runs),scan clock feed rebuilt and balanced; shift hold repair; port buffers; scan_en tree,GDS,0.737,0,2.000,0,4.164,0,0.148 (ff),no overflow,0 (router),not run,2720263,29949,47371
route-16,2026-12-20,c38e85f..96d33a9 (changed between runs),strong tree cells; slew aim 0.21; core_clk and cfg_clk balanced on estimates,GDS,1.077,0,2.136,0,3.660,0,0.140 (ff),no overflow,0 (router),not run,2727510,29949,47644
route-18,2026-12-20,c38e85f..96d33a9 (changed between runs),and2_0 barred; one branch buffer per mux on the scan feed,GDS,1.399,0,1.828,0,3.022,0,0.166 (ff),no overflow,0 (router),not run,2716780,30168,47235
route-19,2026-12-20,c38e85f..96d33a9 (changed between runs),scan feed untouchable by the functional repairs,GDS,1.595,0,1.917,0,3.321,0,0.169 (ff),no overflow,0 (router),not run,2717783,30168,47250
route-20,2026-12-20,96d33a9,core_clk and cfg_clk balanced on extracted wires; whole sign-off,GDS,1.333,0,1.917,0,3.583,0,0.164 (ff),no overflow,0 (router); DRC passed at sign-off,not run,2717179,30168,47560
route-21,2026-12-20,96d33a9,scan_mode freed for repair; routed antenna margin 20%,GDS,1.691,0,1.878,0,3.698,0,0.162 (ff),no overflow,0 (router),46.0,2718157,30168,47420
route-22,2026-12-20,96d33a9,slew margin 20% in the routed repair; diodes on nets the open antenna check refuses,GDS,1.754,0,1.878,0,3.820,0,0.162 (ff),no overflow,0 (router),not run,2718778,30168,47497
route-24,2026-12-20,96d33a9,as route-22 in the build folder; kept,GDS,1.754,0,1.878,0,3.820,0,0.162 (ff),no overflow,0 (router),46.1,2718778,30168,47497
route-25,2026-12-20,96d33a9,slew ECO stage on route-24 (21 drivers one size up; only their nets rerouted),GDS,1.755,0,1.878,0,3.804,0,0.162 (ff),no overflow,0 (router),46.1,2718875,30168,47498
place-26,2026-12-21,96d33a9,48% outline derived from the macro sizes and named widths; channel B 220 um,detail place,2.363,0,1.642,0,4.181,0,0.420,none (global_route in the flow),not run,48,2692425,30178,44741
route-26,2026-12-21,96d33a9,route of place-26; clock muxes restored to mux2_4 after the tree; scan feed repeaters clkbuf_16 beyond 1000 um,GDS,2.188,0,2.308,0,3.438,0,0.149 (ff),no overflow,0 (router),48.03,2714280,30178,46033
route-27,2026-12-21,96d33a9,as route-26 with the scan feed as a pair of clkinv_16 per mux,GDS,2.178,0,2.231,0,3.458,0,0.148 (ff),no overflow,0 (router),not run,,30178,46100
route-28,2026-12-21,96d33a9,as route-26 with one clkbuf_16 per mux and no repeater on the scan feed,GDS,1.760,0,1.521,0,3.600,0,0.151 (ff),no overflow,0 (router),47.87,2704974,30178,45923
route-28b,2026-12-21,96d33a9,as route-28 with the second antenna round (one o21ai_0 to o21ai_1); 4 threads,GDS,1.760,0,1.521,0,3.600,0,0.151 (ff),no overflow,0 (router),47.87,,30178,
route-29,2026-12-21,96d33a9,clean make signoff of a12c0cc (release 1.0); same DEF as route-28b; 8 threads,GDS,1.760,0,1.521,0,3.600,0,0.141 (ff; sign-off),no overflow,0 (router),47.87,2704974,30178,45923
eco1,2026-12-21,e34e53e (eco/rtl.patch),release 1.1 ECO on route-29 (E5): running level on the free clock held until the gated core samples it; ID 0x54524B02; 49 cells added; 5 removed; none moved,GDS,0.677,0,1.521,0,3.598,0,0.141 (ff; sign-off),no overflow,0 (router),47.88,2705492,30031,45967
route-30,2026-12-21,0d3a348,release 1.2 with the gates of seven units; gates at zero delay in the tree then lifted and climbed while late,detail route,not read,,not read,,not read,,not read,not read,0 (router),not read,,29807,
route-31,2026-12-21,735cf6c (working tree),every unit gated; a climb may overshoot the mean by 0.3 ns; root gate lift tried,detail route,not read,,not read,,not read,,not read,not read,0 (router),not read,,29791,
route-32,2026-12-21,bc4c566,gates moved to the tree net nearest in arrival after the tree and on extracted wires,GDS,1.423,0,1.160,0,3.350,0,0.150 (ff),no overflow,0 (router),48.10,2725963,29791,47425
route-33,2026-12-21,c2aceba,route-31's climb and the move on extracted wires alone; whole sign-off fails electrical only (82 pins over the slew limit at gate clock pins); power 51.609 mW,GDS,2.356,0,1.763,0,3.212,0,0.133 (ff; sign-off),no overflow,0 (router),48.24,2718306,29791,47425
route-34,2026-12-21,8ea54b2,at most eight gates on a tree net and the rest on copies of its driver,GDS,not read,,not read,,not read,,not read,no overflow,0 (router),not read,,29791,
route-35,2026-12-21,8ea54b2 (working tree),at most four gates a net; drivers of gates at size 16; climb beyond 0.25 ns (taken back),GDS,not read,,not read,,not read,,not read,no overflow,0 (router),not read,,29791,
route-36,2026-12-21,8ea54b2 (working tree),route-34 with delay cells ahead of early gates on the routed layout; functional repair ahead of shift,GDS,not read,,not read,,not read,,not read,no overflow,0 (router),not read,,29791,
route-37,2026-12-21,8ea54b2 (working tree),delay cells ahead of early leaf cells too; size-4 driver copies,GDS,not read,,not read,,not read,,not read,no overflow,0 (router),not read,,29791,
route-38,2026-12-21,92a6eee,driver copies sized by the span of their gates and grouped by place; every functional domain meets insertion and skew,GDS,1.563,0,1.407,0,3.333,0,0.160 (ff),no overflow,0 (router),48.1,2718306,29791,47276
route-39,2026-12-21,92a6eee (working tree),gates timed at -0.35 ns while the tree is built (taken back),GDS,not read,,not read,,not read,,not read,no overflow,0 (router),not read,,29791,
route-40,2026-12-21,92a6eee (working tree),tree roots held beside the ports during the tree (taken back),GDS,not read,,not read,,not read,,not read,no overflow,0 (router),not read,,29791,
route-41,2026-12-21,37337ff (working tree),driver copies placed beside the driver they copy; scan_clk 3.743 ns but two nets over the slew limit,GDS,not read,,not read,,not read,,not read,no overflow,0 (router),not read,,29791,
route-42,2026-12-21,441e522,driver copies at most size 8 and twelve gates a net; repeater on scan feeds beyond 1.3 mm; release 1.2 layout (DEF sha256 b5c438e825d4),GDS,1.467,0,1.402,0,3.067,0,0.149 (ff),no overflow,0 (router),48.12,2719433,29791,47425
route-43,2026-12-21,441e522 (trial branch),every register gate split by copies into groups of at most eight flops before the tree (282 copies; not kept),GDS,not read,,not read,,not read,,not read,no overflow,0 (router),not read,,29791,
route-44,2026-12-21,441e522 (working tree),tree roots pulled back to 0.9 mm from scan_clk and the trees built again (taken back),GDS,not read,,not read,,not read,,not read,no overflow,0 (router),not read,,29791,
route-45,2026-12-21,854b25b (working tree),scan feed as a pair of inverters for each mux (beside the port and halfway); scan domains balanced within 0.25 ns,GDS,not read,,not read,,not read,,not read,no overflow,0 (router),not read,,29791,
route-46,2026-12-21,25c37d3,one inverter beside the scan_clk port for all muxes and one a third of the way to each; scan_clk 3.718 ns; its clean make signoff failed antenna (1 net) and slew (2 pins) (taken back; DEF sha256 a381adc9fb4e),GDS,1.684,0,1.231,0,3.287,0,0.149 (ff),no overflow,0 (router),48.15,,29791,
route-47,2026-12-21,854b25b (working tree),a pair of scan feed inverters of its own for the farthest mux (taken back),GDS,not read,,not read,,not read,,not read,no overflow,0 (router),not read,,29791,
route-48,2026-12-21,e54afee,route-46's feed on the functional feeds' wire rule; buffer ahead of memory pins on the open antenna list; slews judged with mode constants lifted; scan_clk 3.627 ns; clean make signoff passed (DEF sha256 627fbb76fd8a),GDS,1.546,0,1.251,0,3.259,0,0.139 (ff),no overflow,0 (router),48.15,2721055,29791,47446
route-49,2026-12-21,e54afee (working tree),tree builder told to ignore the time behind gates; core_clk skew 1.39 ns (taken back),GDS,not read,,not read,,not read,,not read,no overflow,0 (router),not read,,29791,
route-50,2026-12-21,e54afee (working tree),core mux's scan branch halfway; scan_clk 3.670 ns (taken back),GDS,not read,,not read,,not read,,not read,no overflow,0 (router),not read,,29791,
route-51,2026-12-21,e54afee (working tree),gated sinks held within 0.05 ns of the mean; scan_clk 3.683 ns (taken back),GDS,not read,,not read,,not read,,not read,no overflow,0 (router),not read,,29791,
route-52,2026-12-21,974619a,clock muxes at mux2_8; scan_clk 3.568 ns; release 1.2 layout (DEF sha256 18715bc84ec2),GDS,1.689,0,1.226,0,3.371,0,0.150 (ff),no overflow,0 (router),48.06,2715737,29791,46936
route-53,2026-12-21,974619a (working tree),late gates climb on the routed layout; no gate climbed within pad reach; scan_clk 3.568 ns (taken back),GDS,not read,,not read,,not read,,not read,no overflow,0 (router),not read,,29791,
route-54,2026-12-21,974619a (working tree),core mux held beside the core_clk port and fed by scan_clk directly; scan_clk 3.849 ns (taken back),GDS,not read,,not read,,not read,,not read,no overflow,0 (router),not read,,29791,
route-55,2026-12-21,974619a (working tree; RTL changed),root gate ahead of a mux of its own; core_clk 3.819 and cfg_clk 3.917 ns latest at ss; scan_clk 3.745 ns (taken back),GDS,not read,,not read,,not read,,not read,no overflow,0 (router),not read,,not read,
route-56,2026-12-21,974619a (working tree),a port inverter of its own for the core mux's scan feed; scan_clk 3.681 ns (taken back),GDS,not read,,not read,,not read,,not read,no overflow,0 (router),not read,,29791,
route-57,2026-12-21,974619a (working tree),clock nets that reach no register clock pin routed on met3 and met4; scan_clk 3.558 ns (kept in route-59),GDS,not read,,not read,,not read,,not read,no overflow,0 (router),not read,,29791,
route-58,2026-12-21,974619a (working tree),scan feed: clkinv_8 beside the port and a clkinv_16 trunk beside the functional feed's last cell for the core mux; clkbuf_16 taps for cfg and smp; cfg_clk sets scan_clk at 3.558 ns,GDS,not read,,not read,,not read,,not read,no overflow,0 (router),not read,,29791,
route-59,2026-12-21,189ac5d,route-58 with the cfg mux fed by a clkinv_16 beside the port; scan_clk 3.428 ns; release 1.2 layout (DEF sha256 bb89903c971a),GDS,1.548,0,1.340,0,3.396,0,0.150 (ff),no overflow,0 (router),48.07,2716629,29791,46933
route-60,2026-12-21,189ac5d (working tree),route-59 with the cfg inverter a third of the way to its mux; scan_clk 3.508 ns (taken back),GDS,not read,,not read,,not read,,not read,no overflow,0 (router),not read,,29791,
route-61,2026-12-21,189ac5d (working tree),route-58 with the cfg buffer halfway along the trunk's net; scan_clk 3.443 ns (taken back),GDS,not read,,not read,,not read,,not read,no overflow,0 (router),not read,,29791,
route-62,2026-12-22,2c704c5,point queue and result commit and one-flop crossings with the flow of release 1.2.1; sign-off slew fails on clknet_4_5__f__2215_ (11 pins up to 0.623 ns),GDS,1.664,0,2.158,0,4.907,0,0.152 (ff),not read,not read,48.47,2739167,30696,47545
route-63,2026-12-22,2c704c5 (working tree),route-62 with the routed slew repair resizing clock drivers within the tree cells; slack electrical and clocks pass,GDS,not read,,not read,,not read,,not read,not read,not read,48.47,2739206,30696,47545
route-64,2026-12-22,62471dd,route-63 with ID 0x54524B03; utilization over the target and one scan feed pin at 0.502 ns,GDS,not read,,not read,,not read,,not read,not read,not read,48.53,2742567,30521,48302
route-65,2026-12-22,98190bd,route-64 with high-effort synthesis at 2.5 ns setup margin; release 1.3 layout,GDS,1.804,0,0.803,0,5.265,0,0.160 (ff),not read,0 (router),48.43,2736874,29918,48716
route-66,2026-12-22,deb70d1 (working tree),route-65 with the synthesis of route-64 (3.0 ns margin and medium effort); insertion at ss core 3.608 cfg 3.621 scan 3.928 ns (over 3.5),GDS,not read,,not read,,not read,,not read,not read,not read,48.48,not read,30541,not read
cts-1,2026-12-22,deb70d1 (working tree),route-65 tree with sink clusters of 30 within 150 um; core tree estimate 3.99 to 4.17 ns,clock tree,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
cts-2,2026-12-22,deb70d1 (working tree),route-65 tree with 600 um between tree cells; core 3.79 to 3.93 ns and cfg 4.67 to 4.70 ns (estimate),clock tree,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
cts-3,2026-12-22,deb70d1 (working tree),route-65 tree with sink clusters within 400 um; core 3.82 to 3.99 ns (estimate),clock tree,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
cts-4,2026-12-22,deb70d1 (working tree),route-65 tree with sink clusters within 800 um; core 3.59 to 3.78 ns and cfg 3.78 to 3.82 ns (estimate),clock tree,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
cts-5,2026-12-22,deb70d1 (working tree),route-65 tree without buf_16; core 3.99 to 4.24 ns (estimate),clock tree,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
cts-6,2026-12-22,deb70d1 (working tree),route-65 tree without buf_16 and clkbuf_8; core 4.20 to 4.46 ns (estimate),clock tree,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
cts-7,2026-12-22,deb70d1 (working tree),route-65 tree without the sinks' insertion delays; core 2.65 to 6.03 ns (estimate),clock tree,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
cts-8,2026-12-22,deb70d1 (working tree),route-65 tree with a slew aim of 0.22 ns; core 4.01 to 4.16 ns (estimate),clock tree,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
route-67,2026-12-22,deb70d1 (working tree),route-65 with every register gate a leaf of the tree; slews up to 2.07 ns behind the gates; insertion at ss core 3.770 cfg 3.815 scan 4.102 ns and skew up to 0.882 ns,GDS,not read,,not read,,not read,,not read,not read,not read,48.35,not read,29918,not read
route-68,2026-12-22,deb70d1 (working tree),route-65 with late leaves moved to earlier tree nets within 250 um on the routed layout; core 3.721 ns and smp skew 0.623 ns,GDS,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
route-69,2026-12-22,deb70d1 (working tree),route-68 with one moved leaf per net and 150 um; core 3.688 ns (4 leaves moved),GDS,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
route-70,2026-12-22,deb70d1 (working tree),route-65 with late branches climbing one polarity step on the routed layout (1 round); core 3.949 ns behind a gate subtree that climbed,GDS,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
route-71,2026-12-22,deb70d1 (working tree),route-70 in 3 rounds with registers behind gates left out; core 3.557 and cfg 3.528 ns on the slew ECO database; the final antenna check failed on one net,slew eco,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
route-72,2026-12-22,deb70d1 (working tree),route-71 with gates climbing as branch roots before the gate pads; core 3.541 cfg 3.630 scan 3.675 ns,GDS,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
route-73,2026-12-22,deb70d1 (working tree),route-72 with 6 rounds and a 0.12 ns core-cfg balance tolerance; core 3.556 cfg 3.531 scan 3.900 ns; not adopted,GDS,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
route-74,2026-12-23,096688a (working tree),route-65 with the scan feed balanced on the routed layout only and an inv_16 beside its port; insertion at ss core 3.691 cfg 3.516 ns; shift means core 3.421 cfg 3.246 smp 3.386 ns,GDS,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
route-75,2026-12-23,096688a (working tree),route-74 with a tree of inverters only; the final open antenna check refused one net; core 3.899 cfg 3.764 scan 3.911 ns,GDS,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
cts-9,2026-12-23,096688a (working tree),route-75 with buffers at the sink clusters; the tree builder stopped as its tree did not reach its root,clock tree,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
route-76,2026-12-23,096688a (working tree),route-74 with a tree skew limit of 0.3 ns; core 3.689 cfg 3.466 scan 3.694 ns,GDS,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
cts-10,2026-12-23,096688a (working tree),route-74 with a tree skew limit of 0.2 ns; core 4.83 to 5.10 ns (estimate) and no cell on the core port feed so the scan feed stage stopped,clock tree,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
route-77,2026-12-23,096688a (working tree),route-74 with at most 6 lifted gates on a tree net; core 3.655 cfg 3.482 scan 3.641 ns,GDS,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
route-78,2026-12-23,096688a (working tree),route-77 with late branches flattened after the gates climb; core 3.586 cfg 3.526 scan 3.572 ns,GDS,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
route-79,2026-12-23,096688a (working tree),route-78 with a routed guard stage on core and cfg; core 3.476 cfg 3.481 scan 3.555 ns (smp domain in shift mode),GDS,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
route-80,2026-12-23,096688a (working tree),route-79 with smp in the guard and gate moves and the mux balance cells; core 3.399 cfg 3.328 smp 2.981 scan 3.411 ns; sign-off slack electrical clocks and placement pass (setup +1.499 hold +0.147),GDS,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
route-81,2026-12-23,096688a (working tree),route-80 without the flattening; the guard stopped at 3.502 ns; core 3.524 cfg 3.482 scan 3.509 ns,GDS,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
route-82,2026-12-23,c8dfc0f,route-80 with the guard judged by the sum of lateness; core 3.410 cfg 3.327 scan 3.408 ns but scan skew 0.600 ns (core 0.581),GDS,not read,,not read,,not read,,not read,not read,not read,not read,,29918,
route-83,2026-12-23,05bf48e,route-82 with the skew of each clock bounded in both late-branch steps; core 3.410 cfg 3.327 smp 2.984 scan 3.414 ns; release 1.3.1 layout,GDS,1.691,0,1.310,0,5.920,0,0.157 (ff),not read,0 (router),48.44,2737125,29918,48676
