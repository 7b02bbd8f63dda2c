# ==============================================================================
# pdn_engine.tcl : engine power grid, M1 to M9
# ==============================================================================

source flow/engine/settings.tcl
set_thread_count $threads

read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# M5 and M6 straps serve the spine and stop at the tiles, whose abstracts
# cover M1 to M6. M8 and M9 span the whole outline, and M9 carries the pins.
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer_power
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap5_width -spacing $strap5_spacing \
    -pitch $strap5_pitch -offset [expr {$strap5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $strap6_width -spacing $strap6_spacing \
    -pitch $strap6_pitch -offset [expr {$strap6_pitch / 2}]

# Each M7 strap pair takes the two engine tracks of a three-track group, VSS
# first and VDD next to it. Track 0 and every third one after it stay free
# for the NoC.
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set track_pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
set first 1
while {[ord::dbu_to_microns [lindex $tracks $first]] - $strap7_width / 2 < $core_margin} {
    incr first $noc_track_step
}
set strap7_offset [expr {[ord::dbu_to_microns [lindex $tracks $first]] - $core_margin}]
add_pdn_stripe -grid core -layer M7 -width $strap7_width -spacing [expr {$track_pitch - $strap7_width}] \
    -pitch $strap7_pitch -offset $strap7_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M8 -width $strap8_width -spacing $strap8_spacing \
    -pitch $strap8_pitch -offset [expr {$strap8_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $strap9_width -spacing $strap9_spacing \
    -pitch $strap9_pitch -offset [expr {$strap9_pitch / 2}]

# The cut pitches keep the V6 and V8 arrays apart by the spacing that the
# sign-off deck wants, which the default arrays miss.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_67
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_78
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_89

# ------------------------------------------------------------------------------
# Tile grid
# ------------------------------------------------------------------------------
# The tiles' supply pins are their M6 straps. The M7 straps cross them and
# drop a via stack at every crossing.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells $tile_master -halo $tile_pdn_halo
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $cut_pitch_67

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo $sram_halo
add_pdn_stripe -grid sram -layer M5 -width $strap5_width -spacing $strap5_spacing \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# NoC tracks
# ------------------------------------------------------------------------------
# Each NoC track gets a routing blockage as wide as a wire over the whole
# height, so the engine's own wires keep to the other two tracks in three.
# The blockages come after pdngen, which otherwise keeps the M7 straps further
# from them than the spacing rule asks and drops the VSS straps.
set layer [[ord::get_db_tech] findLayer $noc_layer]
set half  [expr {[$layer getWidth] / 2}]
set height [[$block getDieArea] yMax]
set noc_tracks 0
for {set i 0} {$i < [llength $tracks]} {incr i $noc_track_step} {
    set x [lindex $tracks $i]
    odb::dbObstruction_create $block $layer [expr {$x - $half}] 0 [expr {$x + $half}] $height
    incr noc_tracks
}
puts "pdn: $noc_tracks of [llength $tracks] $noc_layer tracks kept for the NoC"

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/2_2_pdn.odb
