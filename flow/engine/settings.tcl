# ==============================================================================
# settings.tcl : engine layout settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set level           engine
set design          mme_engine
set build           build/engine
set netlist         [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/synth.v"}]
set sdc             [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/engine_func.sdc"}]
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
set macro_masters   {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256}
set macro_lefs      [lmap master $macro_masters {expr {"$platform/lef/$master.lef"}}]
lappend macro_lefs  build/tile/mme_tile.lef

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
lappend slow_liberty build/tile/mme_tile_slow.lib
lappend typical_liberty build/tile/mme_tile_typical.lib
lappend fast_liberty build/tile/mme_tile_fast.lib
set rc_script       $platform/setRC.tcl
set dont_use        {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN*}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Tile rows step by a multiple of 0.192 um, the common pitch of the M4 and M6
# tracks, so the tile pins stay on the engine's tracks. That leaves a channel
# of 9.84 um between rows.
set site            asap7sc7p5t
set core_margin     1.08
set row_pitch       171.84
set row_base        1.152
set spine_gap       5.0
set tile_master     mme_tile
set tile_index      {u_tile_([0-9]+)$}

# Bank block, west to east: outer column, pin channel, inner column, centre
# channel, inner column, pin channel, outer column.
set spine_strip     8.1
set pin_channel     8.1
set centre_channel  20.0
set bank_master     fakeram7_256x256
set bank_index      {g_macro\[([0-9]+)\]}
set bank_row_gap    4.032
set list_master     fakeram7_256x32
set staging_master  fakeram7_64x256
set macro_grid      {0.054 0.048}
set macro_halo      {1.08 5.0}

# Stations stand on the line given: the middle of the bank block, a row's
# centre line, the gap between two rows, or the middle of one pin group of
# a row's tiles (pins_ROW_GROUP). A line's box is as tall as its registers
# need at the station density. Inside the bank block a box spans the centre
# channel. A line at or beyond the block's north or south edge gets a wider
# box just outside the block.
#
# A tile's load pins lie 102 to 159 um and its result pins 4 to 37 um above
# its south edge, away from the row's centre line at 81 um. The row 1 load pins
# face the block's north edge and the row 2 result pins its south edge, so
# those stations join the trunk stations on the gap lines. The row 2 load
# and the row 1 result stations stand in the channel beside their pin
# groups, clear of the broadcast boxes. Held on the row lines instead, the
# load stations stood about 100 um from their pins and crowded the
# broadcast boxes; held on all four pin groups in the channel, the ECO's
# reroute did not converge (Ettringite-MME bus plan, section 7).
set station_height  8.64
set station_density 0.3
set station_wide    54.0
set stations {
    {u_bcast_head\.}                                              head
    {g_bcast_trunk\[0\]\.}                                        gap_0_1
    {g_load_trunk\[0\]\.}                                         gap_0_1
    {g_result_trunk\[0\]\.}                                       gap_0_1
    {u_result_head\.}                                             gap_0_1
    {g_bcast_trunk\[1\]\.}                                        gap_2_3
    {g_load_trunk\[1\]\.}                                         gap_2_3
    {g_result_trunk\[1\]\.}                                       gap_2_3
    {g_bcast_row\[0\]\.}                                          row_0
    {g_load_row\[0\]\.}                                           row_0
    {g_result_row\[0\]\.}                                         row_0
    {g_bcast_row\[1\]\.}                                          row_1
    {g_load_row\[1\]\.}                                           gap_0_1
    {g_result_row\[1\]\.}                                         pins_1_result
    {g_bcast_row\[2\]\.}                                          row_2
    {g_load_row\[2\]\.}                                           pins_2_load
    {g_result_row\[2\]\.}                                         gap_2_3
    {g_bcast_row\[3\]\.}                                          row_3
    {g_load_row\[3\]\.}                                           row_3
    {g_result_row\[3\]\.}                                         row_3
}

# The clock trunk's stages stand on the trunk's line, down the channel's
# middle at the clk pin, and on the station lines themselves. A soft blockage
# keeps global placement off that strip, so the stages keep their places.
set trunk_strip     3.0

# Stream port registers stand in boxes of the north band beside their pins.
# The band's depth follows from the fullest box at the band density
# (Ettringite-MME floorplan, section 3.4).
set port_streams    {route_* gather_* act_* weight_* result_*}
set port_box_width  10.8
set port_density    0.4

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Every engine pin is on M5 along the spine's part of the north edge, grouped
# by the north-band block that registers it, with clk at the middle. Scan
# ports of the west tiles go to the west end and those of the east tiles to
# the east end.
set pin_layer       M5
set pin_depth       0.216
set pins_west       {apb_clk apb_rst_n apb_* route_* gather_* act_*}
set pins_middle     {scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_en clk rst_n
                     scan_out[32] scan_out[33] scan_out[34] scan_out[35] scan_out[36]}
set pins_east       {weight_* result_*}
set middle_pitch    0.384
set pin_gap         2.0

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set limit_layer     M7
# Every third M7 track from the west edge belongs to the chip's NoC.
set min_layer       M2
set max_layer       M7
set min_clock_layer M4
set max_clock_layer M6
set noc_layer       M7
set noc_track_step  3
# Miller factor of the couplings to the NoC wires in the ECO's repair rounds,
# by corner (design review F3): setup at the slow corner, hold at the fast.
set noc_miller      {slow 2 fast 0}
# The timing views take the same bounds, and the typical view the grounded
# wires.
set view_noc_miller {slow 2 typical 1 fast 0}
# The abstract blocks the engine's routing layers and leaves M8 and M9 to the
# chip, apart from the supply pins on M9.
set abstract_obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
# The engine's timing views are corrected to the layout's port timing where
# the writer misses it.
set view_correction 1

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
set sram_halo       {0.54 0 0.54 0}
set sram_strap_pitch 3.6
set sram_strap_offset 1.2
# M7 straps are one track wide and sit on engine tracks only: a VSS and VDD
# pair on the two engine tracks of every third three-track group, so each
# stays clear of the NoC and two of three engine tracks stay free. The close
# pitch keeps the lateral runs on these thin straps short: each tile draws
# its 121 mA through them.
set strap7_width    0.032
set strap7_pitch    0.576
# M8 and M9 carry only supply. Their straps stay under the deck's 2 um
# maximum width and 1 um wide-metal spacing.
set strap8_width    1.8
set strap8_spacing  1.2
set strap8_pitch    6.0
set strap9_width    1.8
set strap9_spacing  1.4
set strap9_pitch    10.8
set pin_layer_power M9
# The spine's own straps stop this far from each tile's sides, so that no
# M6-M7 via of the close M7 straps stands beside the tile's edge pins.
set tile_pdn_halo   {0.6 0}
set cut_pitch_67    0.078
set cut_pitch_78    0.078
set cut_pitch_89    0.114

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Tile chains pass through scan_in[4k+c] and scan_out[4k+c] in the netlist.
set scan_enable     scan_en
set scan_chains     {{clk 32} {clk 33} {clk 34} {clk 35} {apb_clk 36}}
set scan_band       10.8
# Registers of a synchronizer wrapper are named stage[i]
set sync_stage      {^(.*\.stage)\[([0-9]+)\]}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density   0.45
set place_seed      1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
set slew_margin     20
set cap_margin      20
set setup_margin    0.0
set max_fanout      24
set max_utilization 0.75

# ------------------------------------------------------------------------------
# Timing corners
# ------------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at the fast one, where the
# SRAM inputs ask a flat 50 ps of hold.
set corners         {slow fast}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# clk runs from its pin down the centre channel to the middle of the bank
# block and forks there into an H of equal branches, up and down to the gaps
# between tile rows and on to one tap on each row's centre line. Every tap
# then lies the same number of trunk stages from the pin. A tap drives the two
# tile clock pins of its row and the spine registers between the gaps around
# it, and the tree below it balances the tiles by their own insertion delay.
set clock_rc_layer  M5
set clock_buffer    BUFx12f_ASAP7_75t_SL
set clock_root      BUFx16f_ASAP7_75t_SL
set clock_max_skew  25
set port_buffer     BUFx4_ASAP7_75t_R
# Trunk wires are twice as wide and twice as far apart as the layers' own,
# which halves their resistance and lets the stages stand 120 um apart. Every
# stage taken off the trunk takes its share of the 5% derates off the port
# paths, whose clocks earn no credit for the trunk that they share.
set trunk_buffer    BUFx16f_ASAP7_75t_SL
set trunk_step      120.0
set trunk_width     *2
set trunk_spacing   *2
set tile_clock_pin  clk

# ------------------------------------------------------------------------------
# Repair after the clock tree
# ------------------------------------------------------------------------------
set cts_setup_margin 10
set hold_margin     10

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
# Up to five rounds: with the tile input budgets held as well (below), the
# third round's repairs left one path of 1 ps for a fourth.
set eco_rounds      5
set eco_setup_margin 5
set eco_hold_floor  5
# Detailed routes with a new seed where an ECO round's route leaves violations
set eco_route_retries 2
# Constraints read again on each round's parasitics, so that the port budgets'
# reference register is chosen on extracted wires (at the first read it was
# chosen on estimates, and the ECO read the act_data port paths' FF hold
# 10 ps better than the flat timing).
set eco_sdc_each_round 1
# The tile's input budget (Ettringite-MME clocking, section 6, the same
# 450 ps that the budget check judges) is held as a path delay limit on each
# tile input, so that the rounds repair a spine path that meets the tile's
# setup arc but reaches the pin after the budget. The tile's own repair log
# gives its mean insertion from the clock pin, 145.3 ps at the slow corner;
# that counts the driving cell of the tile's clock port, and flat timing
# reads 129.4 ps from the pin (u_tile_5). The margin takes those 16 ps and
# 9 ps for the tile's own wire from a pin to its first cell (the budget
# check's judged against pin arrivals). With 10 ps the check's worst margin
# was 0.3 ps.
set tile_input_budget   450
set tile_budget_margin  25
set tile_budget_groups  {bcast_* load_* rst_n}
set tile_register_clock build/tile/5_3_eco.log

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------
set fill_cells      {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set klayout_tech    $platform/KLayout/asap7.lyt
set gds_libraries   [list \
    $platform/gds/asap7sc7p5t_28_R_220121a.gds \
    $platform/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
# The tile's own GDS stands in for its abstract.
set gds_blocks      {build/tile/final.gds}
