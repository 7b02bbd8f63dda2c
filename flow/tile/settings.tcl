# ==============================================================================
# settings.tcl : tile layout settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set level           tile
set design          mme_tile
set build           build/tile
set netlist         [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/synth.v"}]
set sdc             [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/tile_func.sdc"}]
set threads         8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
set platform        [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set tech_lef        $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs       [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs      [list \
    $platform/lef/fakeram7_256x32.lef \
    $platform/lef/fakeram_256x128.lef]
set macro_masters   {fakeram7_256x32 fakeram_256x128}

# Cell views come first, since the first Liberty file read sets the units.
set slow_liberty    {}
set typical_liberty {}
set fast_liberty    {}
foreach vt {RVT LVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend slow_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$stamp.lib.gz
        lappend typical_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$stamp.lib.gz
        lappend fast_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_$stamp.lib.gz
    }
    lappend slow_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend typical_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    lappend fast_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
foreach master $macro_masters {
    lappend slow_liberty $platform/lib/NLDM/$master.lib
    lappend typical_liberty $platform/lib/NLDM/$master.lib
    lappend fast_liberty $platform/lib/NLDM/$master.lib
}
set rc_script       $platform/setRC.tcl
set dont_use        {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN*}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The die is as tall as one engine row. The core width follows from the
# netlist's cell and macro area at the target utilization.
set utilization     0.62
set die_height      162.0
set site            asap7sc7p5t
set core_margin     1.08
set pin_strip       8.1
set buffer_channel  8.1
set macro_halo      {2.16 0.54}
# Stacked codebooks stand 0.192 um apart (four M4 pitches): abutting, their
# M4 pins and obstructions left spacing violations that the router could
# not clear.
set book_gap        0.192

# Macro origins step by the site in x and by the M4 track pitch in y, since
# every macro pin is an M4 shape that must lie on a track.
set macro_grid      {0.054 0.048}
set codebook_index  {lane[^0-9]*([0-9]+).*book[^0-9]*([0-9]+)}
# Ports whose registers may stand anywhere: the clock, and scan ports that
# reach the chains only after stitching
set port_band       10.8
set strip_exempt    {clk scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Every pin is on the spine-facing edge, the west edge of the R0 tile, in
# order from north to south.
set pin_layers      {M4 M6}
set pin_depth       0.216
set pin_order       {load_* bcast_* result_*}
set pins_split      {bcast_*}
set pins_middle     {scan_in* scan_en clk rst_n scan_out*}
set middle_pitch    0.576
set pin_gap         2.0

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set limit_layer     M6
set min_layer       M2
set max_layer       M6
set min_clock_layer M4
set max_clock_layer M6

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set rail_width      0.018
set strap5_width    0.12
set strap5_spacing  0.072
set strap5_pitch    5.4
set strap6_width    0.288
set strap6_spacing  0.096
set strap6_pitch    5.4
set pin_layer_power M6
set sram_halo       {0.54 0 0.54 0}
set sram_strap_pitch 3.6
set sram_strap_offset 1.2

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_enable     scan_en
set scan_chains     {{clk 0} {clk 1} {clk 2} {clk 3}}
set scan_band       5.4
# Registers of a synchronizer wrapper are named stage[i]
set sync_stage      {^(.*\.stage)\[([0-9]+)\]}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density   0.68
set place_seed      1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
set slew_margin     20
set cap_margin      20
set setup_margin    0.0
set max_fanout      24
set max_utilization 0.70

# ------------------------------------------------------------------------------
# Timing corners
# ------------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at the fast one, where the
# SRAM inputs ask a flat 50 ps of hold.
set corners         {slow fast}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Clock wires are estimated as M5, the layer of the trunks. The skew limit
# keeps every port register within 30 ps of the mean arrival.
set clock_rc_layer  M5
set clock_buffer    BUFx12f_ASAP7_75t_SL
set clock_root      BUFx16f_ASAP7_75t_SL
set clock_max_skew  25
set port_buffer     BUFx4_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Repair after the clock tree
# ------------------------------------------------------------------------------
# The hold margin covers the few ps that flat timing of both levels reads
# worse than the tile alone.
set cts_setup_margin 10
set hold_margin     10
set hold_buffer     BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
set layer_adjustments {}
set route_setup_margin 10
set route_setup_gate -20
set antenna_margin  10

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
set rcx_rules       $platform/rcx_patterns.rules
set eco_rounds      3
set eco_setup_margin 5
# Hold above this floor on extracted wires leaves room for the few ps that
# flat timing of both levels reads worse.
set eco_hold_floor  5

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------
set fill_cells      {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set klayout_tech    $platform/KLayout/asap7.lyt
set gds_libraries   [list \
    $platform/gds/asap7sc7p5t_28_R_220121a.gds \
    $platform/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set gds_blocks      {}
