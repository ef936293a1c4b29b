# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CELL GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the partition's supply pins,
# which the top meets from M7. Across the M6 band the M5 straps alone carry the supply, so
# they are 0.312 um wide: at 0.12 um the static drop in the band reached 2.2%.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.144 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The macros' supply bars lie on M4; the M5 straps that cross them take them down.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

# M6 BAND
# A blockage on the band keeps the M6 straps and their vias out of the top's tracks while
# the grid is laid. It is taken away again, since the floorplan lays the lasting one.
set band_bottom [expr {0.064 * floor($height * (1.0 - $band_share) / 2 / 0.064)}]
set band_top [expr {0.064 * floor($height * (1.0 + $band_share) / 2 / 0.064)}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_blockage [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $band_layer] \
  0 [expr {round($band_bottom * $dbu)}] [expr {round($width * $dbu)}] [expr {round($band_top * $dbu)}]]

pdngen
odb::dbObstruction_destroy $band_blockage
