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
