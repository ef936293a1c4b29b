# OUTLINE
set target_utilization 0.62
set target_aspect 1.5

# SETS
# One block of two columns of four macros for each set, the smaller half of them west of
# the lanes and the larger half east (two and three at five sets).
set edge_channel 8.0
set pin_channel 14.0

# PINS
set west_pins {restore_* spill_* feed_*}
set east_pins {tok_* hist_*}
set north_pins {clk rst_n ring_clk ring_rst_n ring_in_* ring_out_* scan_*}

# M6 BAND
# The middle third of the height is left to the top's wires on M6.
set band_layer M6
set band_share [expr {1.0 / 3.0}]
