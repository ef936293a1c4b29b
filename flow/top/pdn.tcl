# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CELL GRID
# The top's own cells get the partition's grid: rails on M1 and M2, straps on M5 and M6.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# MESH
# M7 to M9 cover the whole die, and M7 is close enough to meet every partition's M6 straps
# twice in each 10.8 um. M8 and M9 carry two straps of each rail in every 30 um bump pitch,
# at the layers' largest width of 2 um: with one strap of 1.6 um, the spreading resistance
# of M9 from each bump gave most of the static drop.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 5.5 -pitch 15.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 5.5 -pitch 15.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants wider spacing between the cuts of V6 and V8 than pdngen's default arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACROS
# The core grid's M5 and M6 straps run over the store and table macros, and their M4 supply
# pins join the M5 straps. A grid of their own, with M5 straps joined straight to M7, left the
# core's M7 cut over the macros and every macro's supply cut off from the rest.
define_pdn_grid -name store -macro -cells fakeram7_256x256 -halo {2 2 2 2}
add_pdn_connect -grid store -layers {M4 M5}

# The stream table's supply reached it through the core's 0.12 um M5 straps alone, two of each
# rail across its 8.36 um, and its node read 16.5 mV (2.36%) while the cells beside it read
# 7.5 mV (signoff ir on the top of 7f93c02). Over the table and its halo pdngen takes the
# core's M5 straps away; the table's own grid puts a 0.408 um pair there every 2.7 um, joined
# to its M4 pins and to the core's M6 straps, about six times the M5 width of each rail.
define_pdn_grid -name table -macro -cells fakeregfile_64x64 -halo {2 2 2 2}
add_pdn_stripe -grid table -layer M5 -width 0.408 -spacing 0.144 -pitch 2.7 -offset 1.0
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}

# The partitions' M6 straps are their supply pins; M7 comes down onto them.
define_pdn_grid -name partitions -macro -cells lzd_part -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
