run,level,lanes,stage,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
part_place_1,lzd_part,4,place,76295,23.8,0,19.9,29% of die over; peak 152%,not routed,36980,first full-size placement
top_place_1,lzd_top,4,place,41943,-1636.3,-2630568,20.8,26% of die over; peak 2730%,not routed,295730,top logic spread over the channels
top_place_2,lzd_top,4,place,41943,-8929.9,-35994500,23.8,71% of die over; peak 7929%,not routed,322339,side regions lost by the scan swap
top_place_3,lzd_top,4,place,41920,-506.6,-604945,42.2,14% of die over; peak 2069%,not routed,,regions kept; scan_en at core period
top_place_4,lzd_top,4,place,41920,-389.2,-172698,41.2,16% of die over; peak 1991%,not routed,,reset synchronizer and scan ports
flow_2,lzd_part,3,place,71504,29.2,0,21.1,not measured,not routed,30941,sets laid out from the netlist
flow_2,lzd_top,3,place,40607,-833.3,-448050,41.1,24% of die over; peak 2725%,not routed,253736,far links buffered round the partitions
flow_4,lzd_part,3,place,80088,57.2,0,24.4,0 (no congestion reported),not routed,31116,partition outputs loaded with 55 fF
flow_4,lzd_top,3,place,,-912.8,-355271,45.1,6% of die over; peak 197%,not routed,252068,point-to-point and broadcast links unbuffered
flow_5,lzd_top,3,place,91852,-521.3,-216043,45.1,12% of die over; peak 798%,not routed,253280,only point-to-point links unbuffered
flow_6,lzd_part,3,place,79673,33.2,0,20.2,0 (no congestion reported),not routed,31011,RTL of 21:16; floorplan check passes
flow_6,lzd_top,3,place,86814,-496.2,-186542,22.8,19% of die over; peak 708%,not routed,252927,channel rows cut instead of taps removed
ci_11be88a,lzd_part,3,place,87623,55.1,0,21.0,not measured,not routed,31006,clean checkout at 11be88a; cells are DEF components with taps and macros; registered restore queue and reset copies at the top
ci_11be88a,lzd_top,3,place,102037,-463.7,-75551.7,29.6,not measured,not routed,253359,worst path spill_data from u_part3 into the DMA queue
ci_92b79bd,lzd_part,3,place,87623,55.1,0,21.0,not measured,not routed,31006,clean checkout at 92b79bd; same partition as ci_11be88a
ci_92b79bd,lzd_top,3,place,102338,-391.4,-68815.5,27.1,not measured,not routed,253397,report queue ready from a flop
cg_b003829,lzd_part,3,place,,30.0,0,-5.0,not measured,not routed,30148,clock gates from synthesis (1802 gates of about 6 flops)
cg_b003829,lzd_top,3,place,,-1187.8,-421649.8,2.1,17% of die over; peak 691%,not routed,249031,clock gates; spill link detoured five times its distance
part_route_1,lzd_part,3,route,,-20.5,-26.3,14.2,0,0,31570,netlist without clock gates; three repair rounds on global routes
part_route_2,lzd_part,3,route,,-43.5,-43.5,17.8,0,0,,plus a routed repair round with hold at 15 ps (677 hold buffers)
part_route_3,lzd_part,3,route,,-140.2,-479.5,16.1,0,0,31649,clock-gated netlist; routed repair round; sign-off setup -123.5
part_route_4,lzd_part,3,route,,-8.8,-11.5,9.5,0,0,31495,macros buffered from the leaf; port buffers; sign-off setup +1.4 hold +11.2
part_route_5,lzd_part,3,route,,-71.8,-922.8,7.6,0,0,31464,slews repaired 20% inside limits on global routes; dropped
part_route_6,lzd_part,3,route,87458,-23.3,-58.0,13.5,0,0,31499,sign-off setup -14.1 hold +9.0; 51 slew pins; port skew on gated spill registers
toptime_v1,lzd_top,3,place,,-169,-42300,26.2,21% of die over,not routed,,partition port registers only
toptime_v9,lzd_top,3,place,,-174,-17000,2.3,22% of die over,not routed,,top link registers and copies; third scan chain relinked
toptime_v10,lzd_top,3,place,,-350,-10800,1.5,12% of die over,not routed,,link registers held too
toptime_final,lzd_top,3,place,98011,-592.8,-38265.1,17.3,20% of die over; peak 773%,not routed,250761,link ends held; 24 um store gap (4 threads)
top_cts_1,lzd_top,3,cts,,-440.5,-148499,4.2,not measured,not routed,,placement of 92b79bd; partition views from its clock tree
top_groute_1,lzd_top,3,global route,,-1074.1,,-93.5,12% of die over; peak 662%,not routed,,20438 cells in the middle channel
top_groute_3,lzd_top,3,global route,,-1452.7,,-255.0,18% of die over; peak 1759%,not routed,,clock-gated netlist
top_groute_4,lzd_top,3,global route,,-436.9,,-46.4,4% of die over; peak 563%,not routed,,partition channels 28 um (die 801 x 387); outside the 12 um bound
lead_f9a7644,lzd_part,3,route,,-40.6,-96.8,8.2,0,0,,358 clock gates of 8 to 64 flops; skew 153 ps at SS; sign-off run whole
lead_f9a7644,lzd_top,3,place,81040,-532.0,-30380.2,3.0,19% of die over; peak 721%,not routed,,views of the routed partition; channels 11.66 and 10.80 um
lead_f9a7644,lzd_top,3,cts,,-582.7,-87120.0,-82.4,not measured,not routed,249877,clock tree against the routed partition's views
lead_f9a7644,lzd_top,3,global route,,-1918.2,,-352.3,17% of die over; peak 734%,not routed,,route stage stops on overflow
m5_wide,lzd_part,3,route,,-13.1,-63.4,8.8,0,0,,M5 straps 0.312 um; sign-off slack passes; VSS drop 1.62%; 30 slew pins
spread_f7343f2,lzd_top,3,place,97159,-4.5,-6.7,4.4,6% of die over; peak 161%,not routed,248360,sides kept through placement; link side in the gap; density 0.5; die 800.5 x 393.1 um
spread_f7343f2,lzd_top,3,cts,,-70.5,-2826.4,1.0,not measured,not routed,249508,hold repair opened on short partition-driven links
route_b168586,lzd_top,3,global route,,-407.8,,-111.2,4% of die over; peak 165%; 314 gcell edges short,,,estimate on global routes
route_b168586,lzd_top,3,route,,,,,,159991,,detailed router gave up after 8 rounds (lowest 90600); extraction refused with 15555 faults
grid_b099d88,lzd_top,3,place,96668,11.0,0,4.4,6% of die over; peak 179%,not routed,248365,core grid back over the store macros
grid_b099d88,lzd_top,3,cts,,-61.1,-1575.8,-9.3,not measured,not routed,249597,tree skew 419 ps; hold repair short of 6360 ends
grid_b099d88,lzd_top,3,route,,,,,5% of die over; peak 204%; 1020 gcell edges short,162522,,detailed router gave up after 11 rounds; extraction refused with 15847 faults
channels_30757f4,lzd_top,3,cts,,-165.9,-5015.3,4.95,not measured,not routed,,store channels held to 25% in placement; 5161 hold buffers
channels_30757f4,lzd_top,3,route,,,,,no region unlikely to close,2390,,router stopped after 7 rounds at the partitions' north-edge pins; extraction refused 674 faults
routed_8bffdc5,lzd_top,3,cts,,-143.9,,,not measured,not routed,,link repeaters in the vertical channel; 9347 hold buffers
routed_8bffdc5,lzd_top,3,route,,,,,,0,,router reached 0 of its own violations; its check marks 1768 at the store pairs' 0.014 um gap
routed_8bffdc5,lzd_top,3,final,,-162.89,,-30.57,,1768,,after the repair on the routed layout; clean extraction; sign-off setup -166.7 ps and hold -13.9 ps
synth_56fa4e7,lzd_top,3,synth,35852,-53,,,,not routed,,synthesis estimate with the partition as a black box; 13558 registers; 50451.8 um2 of cells and macros
links_5a252a4,lzd_top,3,synth,43370,-20,,,,not routed,,band and port slices; synthesis estimate; 16231 registers; 51593.6 um2 of cells and macros
review_4f9a826,lzd_top,3,synth,47486,-21,,,,not routed,,"post-freeze review fixes (row places, far restore slices, restart hold); synthesis estimate; 18051 registers; 52362.4 um2 of cells and macros"
part_d34d116,lzd_part,3,route,,-8.2,,8.7,,0,,post-freeze partition RTL without the copy queue on the flow of 56fa4e7; flow's own extraction; sign-off setup -0.68 ps on 1 end and hold +6.9 ps
part_copy_queue,lzd_part,3,route,,-241.25,-203164.54,-38.56,,0,,window tail copy queue (a16c2a7) on the flow of 56fa4e7; taken back out of the RTL
top_slices_channel,lzd_top,3,cts,,-253,,,,not routed,,band slices by region in the vertical channel; 14696 hold buffers (runs/top_band_slices.rst)
top_slices_ends,lzd_top,3,route,,-107,,,,269427,,band slices at their units' end; tree stage WNS; 6659 hold buffers; router left 76000 M6 shorts in the middle channel
top_698ed2b,lzd_top,3,place,,-707.98,,8.03,,not routed,,link end buffers; 32 um store gap
top_698ed2b,lzd_top,3,cts,,-798.34,,6.64,,not routed,,partition trunk balanced to the LVT tree at about 720 ps; 6749 hold buffers
top_698ed2b,lzd_top,3,route,,,,,,3133,,router's own count at its last pass
top_698ed2b,lzd_top,3,final,,-605.27,,-7.78,,5581,,after the repair on the routed layout; extraction with faults allowed; sign-off setup -618.9 ps at SS
part_6651cf4,lzd_part,3,final,,6.77,,15.05,14% of die over; peak 137%,0,47786,closure flow of f95de86 on the shipped RTL; sign-off slack +5.9 ps and hold +13.2 ps; electrical and ir pass; one clock pin at 69 ps of slew at TT
part_c64f476,lzd_part,3,final,,-49.49,-4143,12.53,,0,47786,outputs leave 400 ps to the top; chunk flush fix; lane paths after routing
part_bca79c5,lzd_part,3,final,,-50.88,-1432,8.19,,0,47786,setup margin 40 ps; context request fix; routed repair without SLVT stops at -32 ps (its own rerun)
top_ac86734,lzd_top,3,place,,13.59,0,7.47,up to 131% near (182.4 381.9),not routed,318088,link end buffers join their side's group
top_ac86734,lzd_top,3,cts,,0.79,,6.17,,not routed,318088,7892 hold buffers; global route WNS -220 ps and 16677 overflowing gcells; stopped there
top_3495ee5,lzd_top,3,place,,-4.52,-22,-3.55,overflow sum 12886 (own global route),not routed,318088,store read select in its box; band corner at 30% density
top_3495ee5,lzd_top,3,route,,,,,8891 gcells,0,318088,router ends with no violation
top_3495ee5,lzd_top,3,final,,-133.98,-69806,-30.12,,0,318088,partition views of 6651cf4; far restore slices -83 ps and DMA paths
top_c64f476,lzd_top,3,final,,-131.94,-52424,-0.06,6200 gcells,0,318493,band 60 um and east strip 32 um; partition outputs 400 ps; 988 failing ends of which 917 in the DMA
top_dma_gap,lzd_top,3,route,,-219,,-79.4,15172 gcells,stopped,318493,experiment: the whole DMA in the gap
top_dma_counts,lzd_top,3,route,,-325.9,,-81.1,20000 gcells,stopped,318493,experiment: DMA queue counts and heads with the engine
part_333b041,lzd_part,3,final,,51.88,,14.1,,0,47941,clean build; 330 edge vias removed from the grid; whole sign-off PASS (setup and hold are the sign-off's)
top_cd5ec6d,lzd_top,3,final,,-3.72,,2.98,,0,320038,clean build; restore slice's skid load enable; 742 slew pins
top_333b041,lzd_top,3,final,,-4.43,,3.04,,0,320038,skid entry loads when empty; u_part1 feed request to its slice's flags; 739 slew pins; built twice alike
top_band_boxes,lzd_top,3,final,,-18.62,,2.93,,0,320038,experiment: far slices in boxes level with the near band; every repair round undone; not kept
part_e43b97f_route,lzd_part,3,route,,-17.77,-1612.58,1.56,21% of die over; peak 147%,0,49067,byte-addressed feeder; 12 um edge channel; route stage's six routed repair rounds; 70 slew pins
part_4f8508d,lzd_part,3,final,,13.42,0,5.84,,0,49067,ECO stage: eight plain rounds then added limit rounds; 3 slew pins in the flow; sign-off setup +21.2 hold +6.2; 1 slew pin
top_e43b97f,lzd_top,3,eco,,-70.81,-5165.21,3.21,,0,322441,three plain ECO rounds on the routed top; 772 slew pins
top_4f8508d,lzd_top,3,final,,5.68,,3.21,,0,322441,ECO with added rounds; 774 slew pins; sign-off setup -34.8 on the feed request link; die over its goal
top_east_strip_28,lzd_top,3,eco,,-37.30,-1197.32,3.18,,0,320725,experiment: east strip 28 um for the die goal; not kept
part_3299b91_12um,lzd_part,3,route,,,,,"GRT-1285: 831 nets across the west channel, 779 tracks",not routed,49146,window tail and rebinding RTL; 12 um west edge channel; global route stopped
part_3299b91_16um,lzd_part,3,route,,,,,"GRT-0116: 27% of the die over, peak 187%",not routed,49146,experiment: 16 um west edge channel; not kept
part_3299b91_narrow,lzd_part,3,route,,,,,"GRT-0116: 1,883 nets past the west blocks, 1,831 tracks",not routed,49067,experiment: width rounded down to 270.432 um for the area goal; not kept
part_3299b91_aspect,lzd_part,3,route,,,,,GRT-0116,not routed,48858,experiment: aspect 1.455 (266.112 x 183.600 um); not kept
part_35e2ca0,lzd_part,3,final,,40.80,0,15.07,,0,49146,14 um west edge channel; ECO found nothing to repair; sign-off setup +47.3 hold +13.2; no pin over a limit
top_35e2ca0_eco,lzd_top,3,eco,,-4.45,-4.99,3.11,,0,322786,ECO on the new partition views; sign-off slack check read setup -0.9 and recovery -5.7
top_35e2ca0,lzd_top,3,final,,12.74,0,3.16,,0,322786,threshold swap of 722 cells to SLVT after the ECO; flat timing +12.74 / +3.16
top_c966d44_eco,lzd_top,3,eco,,9.57,0,3.11,,0,322786,new top layout for the restore timer of each partition; route stage ended at -227.9
top_c966d44,lzd_top,3,final,,14.06,0,1.99,,0,322786,threshold swap of 1235 cells to SLVT; sign-off setup +17.7 hold +1.0 at FF; flat register paths as the top alone; flat port paths -4.16 setup and -10.87 hold on a moved port reference
