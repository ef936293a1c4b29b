# OUTLINE
set target_utilization 0.62
set target_aspect 1.5

# SETS
# One block of two columns of four macros for each set, the smaller half of them west of
# the lanes and the larger half east (two and three at five sets).
set edge_channel 14.0
set pin_channel 14.0

# PINS
set west_pins {restore_* spill_* feed_*}
set east_pins {tok_* hist_*}
set north_pins {clk rst_n ring_clk ring_rst_n ring_in_* ring_out_* scan_*}

# M6 BAND
# The middle third of the height is left to the top's wires on M6.
set band_layer M6
set band_share [expr {1.0 / 3.0}]

# PORT BUFFERS
set port_buffer BUFx4_ASAP7_75t_R

# CLOCK TREE
# Tree cells are LVT buffers only, so that no leaf inverts the clock of the macros hung on it.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_root_buffer BUFx16f_ASAP7_75t_L
set tree_sink_slew 45
set tree_cluster_size 24
set tree_cluster_diameter 40
set tree_max_skew 30
set tree_repair_rounds 3
set macro_clock_buffer BUFx6f_ASAP7_75t_L

# TIMING REPAIR
# From the clock tree on, hold is repaired and reported at SS and FF together. The stage
# has read the SS libraries; the FF ones are added and each corner becomes a scene.
proc add_fast_scene {} {
  set slow_libraries [lmap library [get_libs *] { get_name $library }]
  foreach lib $::env(LAYOUT_LIBS_FF) {
    read_liberty $lib
  }
  set fast_libraries [lsearch -all -inline $slow_libraries fake*]
  foreach library [get_libs *] {
    if {[get_name $library] ni $slow_libraries} {
      lappend fast_libraries [get_name $library]
    }
  }
  define_scene SS -liberty $slow_libraries
  define_scene FF -liberty $fast_libraries
}

# Margins in ps, as the constraints are written. Hold at FF keeps 15 ps in hand because
# flat timing across the levels read hold inside a block a few ps worse than alone. Setup
# keeps 40 ps, since the routed partition read about 80 ps below the clock tree stage (around
# the set blocks in the M6 band): with 10 the flow ended at -49 ps, with 40 at -32 ps (c64f476).
set setup_margin 40
set hold_margin 15

# ROUTING
# Global routing keeps this share of each layer's tracks free for detailed routing. M2
# keeps most, since it also carries the cells' pin access between the rails.
set route_adjustments {M2 0.3 M3 0.1 M4 0.1 M5 0.1 M6 0.1}
set route_repair_rounds 3
set routed_repair_rounds 6
set filler_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                  DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
