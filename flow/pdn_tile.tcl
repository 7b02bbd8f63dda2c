# ==============================================================================
# pdn_tile.tcl : tile power grid, M1 to M6
# ==============================================================================

source flow/tile/settings.tcl
set_thread_count $threads

read_db $build/2_1_floorplan.odb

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
# The M6 straps are the supply pins. The engine lands on them from above, so
# they run across the whole core in both orientations of the tile.
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer_power
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap5_width -spacing $strap5_spacing \
    -pitch $strap5_pitch -offset [expr {$strap5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $strap6_width -spacing $strap6_spacing \
    -pitch $strap6_pitch -offset [expr {$strap6_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across each macro. Each macro gets M5 straps
# of its own, which keeps the core straps from ending half over a macro edge,
# where no via fits.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo $sram_halo
add_pdn_stripe -grid sram -layer M5 -width $strap5_width -spacing $strap5_spacing \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/2_2_pdn.odb
