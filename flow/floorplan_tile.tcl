# ==============================================================================
# floorplan_tile.tcl : tile outline, macros, pins and taps
# ==============================================================================

source flow/tile/settings.tcl
set_thread_count $threads

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_liberty {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $sdc
source $rc_script

set block [ord::get_db_block]
set code_buffers [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x128"] {get_full_name $cell}]]
set codebooks    [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram7_256x32"] {get_full_name $cell}]]
set lanes        [expr {[llength $codebooks] / 2}]
puts "floorplan: [llength $code_buffers] code buffers, $lanes lanes"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

lassign $macro_grid grid_x grid_y
set core_height   [expr {$die_height - 2 * $core_margin}]
set core_width    [expr {($cell_area + $macro_area) / $utilization / $core_height}]
set core_width    [expr {ceil($core_width / $grid_x) * $grid_x}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left   $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top    [expr {$core_margin + $core_height}]
set middle      [expr {$die_height / 2}]

# ------------------------------------------------------------------------------
# Code buffers
# ------------------------------------------------------------------------------
# Side by side at mid-height next to the pin strip, facing each other across
# the channel that holds the load and code word registers.
set buffer_master [[$block findInst [lindex $code_buffers 0]] getMaster]
set buffer_width  [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_height [ord::dbu_to_microns [$buffer_master getHeight]]
set buffer_y      [expr {round(($middle - $buffer_height / 2) / $grid_y) * $grid_y}]
set buffer0_x     [expr {$core_left + round($pin_strip / $grid_x) * $grid_x}]
set buffer1_x     [expr {$buffer0_x + ceil(($buffer_width + $buffer_channel) / $grid_x) * $grid_x}]
place_macro -macro_name [lindex $code_buffers 0] -location [list $buffer0_x $buffer_y] -orientation MY -exact
place_macro -macro_name [lindex $code_buffers 1] -location [list $buffer1_x $buffer_y] -orientation R0 -exact

# ------------------------------------------------------------------------------
# Codebooks
# ------------------------------------------------------------------------------
# Lane l takes column l east of the code buffers. Its two codebooks stand
# stacked at mid-height on the east side of the column and face west, into
# the lane's own logic.
set book_master [[$block findInst [lindex $codebooks 0]] getMaster]
set book_width  [ord::dbu_to_microns [$book_master getWidth]]
set book_height [ord::dbu_to_microns [$book_master getHeight]]
set lanes_left  [expr {$buffer1_x + $buffer_width}]
set lane_width  [expr {($core_right - $lanes_left) / $lanes}]
set book_y      [expr {round($middle / $grid_y) * $grid_y}]

foreach name $codebooks {
    if {![regexp $codebook_index $name -> lane index]} {
        error "floorplan: no lane and book index in $name"
    }
    set x [expr {$lanes_left + ($lane + 1) * $lane_width - $book_width}]
    set x [expr {$core_left + floor(($x - $core_left) / $grid_x) * $grid_x}]
    set y [expr {$book_y - $index * ($book_height + $book_gap)}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Pins are spread evenly inside each group and alternate between the two
# horizontal layers. The MY copies see the same order from north to south.
proc place_pin_group {ports top bottom} {
    global pin_layers pin_depth
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    set step [expr {($top - $bottom) / $count}]
    set i 0
    foreach port $ports {
        set layer [lindex $pin_layers [expr {$i % [llength $pin_layers]}]]
        set pitch [expr {$layer eq "M4" ? 0.048 : 0.064}]
        set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
        set y [expr {$top - ($i + 0.5) * $step}]
        set offset [expr {$layer eq "M4" ? 0.012 : 0.016}]
        set y [expr {round(($y - $offset) / $pitch) * $pitch + $offset}]
        place_pin -pin_name $port -layer $layer -location [list [expr {$pin_depth / 2}] $y] \
            -pin_size [list $pin_depth $width] -force_to_die_boundary -placed_status
        incr i
    }
}

proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [get_ports $pattern]] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# The bcast_ group is split around the middle group, so clk sits at the middle
# of the edge inside the broadcast pins.
set edge_ports   [ports_matching $pin_order]
set split_ports  [ports_matching $pins_split]
set split        [lsearch -exact $edge_ports [lindex $split_ports [expr {[llength $split_ports] / 2}]]]
set middle_ports [ports_matching $pins_middle]
set middle_span  [expr {[llength $middle_ports] * $middle_pitch}]
set middle_top   [expr {$middle + $middle_span / 2}]
set middle_bottom [expr {$middle - $middle_span / 2}]

place_pin_group [lrange $edge_ports 0 [expr {$split - 1}]] [expr {$core_top - $pin_gap}] [expr {$middle_top + $pin_gap}]
place_pin_group $middle_ports $middle_top $middle_bottom
place_pin_group [lrange $edge_ports $split end] [expr {$middle_bottom - $pin_gap}] [expr {$core_bottom + $pin_gap}]

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# Every port is registered next to its pin. The registers that take an input
# straight on D, or drive an output through at most a buffer or an inverter,
# are held to the pin strip, in a band around their own pin. A far output
# register left a slow edge on the result bus that the engine could not
# repair.
proc is_flop {inst} {
    return [string match DFF* [[$inst getMaster] getName]]
}

array unset band_members
set registers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [lsearch -exact $strip_exempt [$port getName]] >= 0} {
        continue
    }
    set found {}
    if {[$port getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            if {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found [$iterm getInst]
            }
        }
    } else {
        set driver [[$net getFirstOutput] getInst]
        if {![is_flop $driver] && [$driver findITerm A] ne "NULL"} {
            set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
        }
        if {[is_flop $driver]} {
            lappend found $driver
        }
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set band [expr {int(([ord::dbu_to_microns [$box yMin]] - $core_bottom) / $port_band)}]
    foreach register $found {
        lappend band_members($band) $register
        incr registers
    }
}

set strip_right [expr {$buffer0_x - [lindex $macro_halo 0]}]
foreach band [lsort -integer [array names band_members]] {
    set bottom [expr {$core_bottom + $band * $port_band}]
    set top    [expr {min($core_top, $bottom + $port_band)}]
    set region [odb::dbRegion_create $block "pin_band_$band"]
    odb::dbBox_create $region [ord::microns_to_dbu $core_left] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $strip_right] [ord::microns_to_dbu $top]
    foreach register [lsort -unique $band_members($band)] {
        $region addInst $register
    }
}
puts "floorplan: $registers port registers in [array size band_members] bands of the pin strip"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# ------------------------------------------------------------------------------
# Taps and macro keep-outs
# ------------------------------------------------------------------------------
# Rows are cut back from every macro by the halo, which keeps standard cells
# off the pin edges and leaves room there for hold buffers on macro inputs.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

write_db $build/2_1_floorplan.odb
report_design_area
