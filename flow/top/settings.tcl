# OUTLINE
set target_aspect 2.0

# CONTEXT STORE
# Four columns of four macros in the west strip, as two facing pairs that share a pin channel.
# Widths in um, which the floorplan rounds up to the site grid. Both channels carry the same
# store cells and column words. The eastern one has room for the words on M3 and M5, the
# western one only with M7.
set store_channel_west 28.0
set store_channel_east 32.0
# The pairs' backs stand this far apart, in um. On the site grid alone, columns 1 and 2 came
# 0.014 um apart, and the router's check marked 1,768 places between their obstructions.
set store_pair_gap 0.432

# The gap between the store and the western partitions holds the link side's registers and
# the drops to the partitions' M4 pins, which cannot pass over the store macros.
# The band slices of the eastern partitions' links stand there too (floorplan.tcl); at 24 um
# the gap's global routing asked for 149% of its tracks.
set strip_gap 32.0

# The store side's logic takes the channels and a band above the columns, where it can route
# east on every layer; over the macros only M6 runs east.
# At 56 um the band's corner at the gap asked for 133% of its tracks in the global route, and
# its detours cost the DMA's and scheduler's paths up to 134 ps on the routed top of 3495ee5;
# the east strip gave up the area.
set store_logic_height 60.0
# The read select's box at the foot of that band, in um: it reaches from the middle of one
# pair channel to the middle of the other, where the column words come up.
set select_overhang 14.0
set select_height 10.8
# The corner of that band at the gap, placed at a lower density: its width west of the
# partitions, in um, and the density in percent.
set corner_width 76.0
set corner_density 30

# PARTITIONS
# Two rows of two, the north row mirrored so that every partition's north edge faces the
# middle channel, where the clock trunk runs.
set part_channel 12.0
# Width, in um, kept free of rows along each partition edge of the vertical channel.
set vertical_channel_pin_room 3.0
set east_strip 32.0
set partitions {u_part0 {0 0 R0} u_part1 {1 0 R0} u_part2 {0 1 MX} u_part3 {1 1 MX}}

# UNITS
# Registers of the store side stay in the west strip, those of the token side in the east
# strip; their logic follows them. Each side's reset synchronizer stays with the side whose
# port handshakes it forces. The core and ring synchronizers reset only store side units,
# the top's link registers and the register ring, so they stand in the west strip too.
set west_units {u_sched u_ctx_dma u_ctx_store u_in_dist u_regs u_west_reset u_core_reset u_ring_reset}
set east_units {u_tok_merge u_hist_arb u_east_reset}

# The per-partition registers of the restore and spill links and of the feed stand in the gap
# between the store and the western partitions, so that the words they copy or select cross
# the store macros once rather than once for each partition.

set link_cells {restore_* capture_* skid_* spill_ready* u_in_dist.feed_* u_ctx_dma.link_* u_ctx_dma.queue_*}

# PINS
set west_pins {s_axis_* in_req_*}
set east_pins {m_axis_* hist_*}
set south_west_pins {rst_n ring_clk ring_rst_n ring_in_* scan_*}
set south_east_pins {ring_out_*}
# The clock pin stands below the vertical channel, where its trunk runs north.
set clock_pins {clk}

# CLOCK TREE
# Hold keeps a margin at the partitions' clock pins for the flat timing, where paths into the
# partitions read a few picoseconds worse than through their views; hold.tcl adds it to the
# hold uncertainty there alone. Kept at every end, it had hold repair mend 6,360 ends with
# 9,083 buffers, 2,100 of them in the eastern store channel.
# Setup keeps a margin after the tree, since routing costs the link paths more than the
# estimate: the routed repair began at -55.7 ps on the top of 7f93c02 and at -39.2 ps in a
# trial of these files with no margin, where the tree stage had read +1.7 ps. With 25 ps asked
# (the tree stage reached +7.5 ps), it began at -122.8 ps and ended at +11.9 ps.
set cts_setup_margin 25
set cts_hold_margin 15
# Extra hold, in ps, that repair asks of the token outputs and the core inputs for the flat
# timing (hold.tcl).
set token_hold_margin 40
set input_hold_margin 15
# Buffer between a port and the logic it meets (cts.tcl).
set port_buffer BUFx4_ASAP7_75t_R

# Largest distance, in um, between the buffers of the partitions' clock trunk.
set trunk_step 80.0
# Distance, in um, of the west strip's clock branch from the partitions' west edge, in the gap.
set strip_tap_inset 12.0

# Links from the top's own gates longer than this, in um, get a buffer at their driver.
set link_buffer_length 100

# ROUTING
# Share of each layer's tracks that global routing leaves to the detailed router.
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
# Passes of the detailed router. The stage ends after them with the violations that are left,
# and the sign-off's drc check lists them.
set route_iterations 24
# Rounds of repair on the routed layout (eco.tcl).
set eco_rounds 3
# Margins of that repair, in ps. On the top built from the files of c9cdfbe the flow's final
# stage read setup -0.24 ps and the sign-off -8.9 ps on the same end, and hold at FF +0.77 ps
# against the sign-off's +0.64 ps: the routed repair works to 10 ps of setup and 3 ps of hold
# so that the sign-off's own extraction still finds both met.
set eco_setup_margin 10
set eco_hold_margin 3
