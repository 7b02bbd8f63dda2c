# ==============================================================================
# floorplan_engine.tcl : engine outline, tiles, SRAMs, pins and taps
# ==============================================================================

source flow/engine/settings.tcl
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
lassign $macro_grid grid_x grid_y

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap {value step {origin 0}} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc place_on_grid {name x y orientation} {
    global grid_x grid_y core_left
    place_macro -macro_name $name -location [list [snap $x $grid_x $core_left] [snap $y $grid_y]] \
        -orientation $orientation -exact
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The spine is as wide as the bank block and its two strips, and the outline
# as wide as the spine, two tile columns and the channels between them.
lassign [master_size $tile_master] tile_width tile_height
lassign [master_size $bank_master] bank_width bank_height
set spine_width [expr {4 * $bank_width + 2 * $pin_channel + $centre_channel + 2 * $spine_strip}]
set core_width  [expr {2 * $tile_width + 2 * $spine_gap + $spine_width}]
set core_width  [expr {ceil($core_width / $grid_x) * $grid_x}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {ceil((2 * $row_base + 3 * $row_pitch + $tile_height) / 0.27) * 0.27}]
puts [format "floorplan: tile %.2f x %.2f um, spine %.2f um, die %.2f x %.2f um" \
    $tile_width $tile_height $spine_width $die_width $die_height]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set core_left   $core_margin
set core_right  [expr {$die_width - $core_margin}]
set core_top    [expr {$die_height - $core_margin}]
set spine_left  [expr {$core_left + $tile_width + $spine_gap}]
set spine_right [expr {$spine_left + $spine_width}]

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------
# Tile k sits in row k/2 from the north. Even tiles are the west column,
# mirrored, odd tiles the east column, so every tile faces the spine.
foreach tile [get_cells -filter "ref_name == $tile_master"] {
    set name [get_full_name $tile]
    regexp $tile_index $name -> k
    set row [expr {$k / 2}]
    set y [expr {$row_base + (3 - $row) * $row_pitch}]
    if {$k % 2 == 0} {
        place_on_grid $name $core_left $y MY
    } else {
        place_on_grid $name [expr {$core_right - $tile_width}] $y R0
    }
}

# ------------------------------------------------------------------------------
# Bank block
# ------------------------------------------------------------------------------
# Macro i belongs to bank i/8 and holds token slot i%8. Bank 0 takes the two
# northern macro rows and bank 1 the two southern ones, centred on the
# broadcast head. Even slots (token A) stand west and odd slots (token B)
# east, so that each pair is read from mirror positions. Outer columns face
# east or west into the pin channels, inner columns turn their backs to the
# centre channel.
set row3_top     [expr {$row_base + $tile_height}]
set row0_bottom  [expr {$row_base + 3 * $row_pitch}]
set head_y       [expr {($row3_top + $row0_bottom) / 2}]
set block_height [expr {4 * $bank_height + 3 * $bank_row_gap}]
set block_top    [expr {$head_y + $block_height / 2}]

set outer_west [expr {$spine_left + $spine_strip}]
set inner_west [expr {$outer_west + $bank_width + $pin_channel}]
set inner_east [expr {$inner_west + $bank_width + $centre_channel}]
set outer_east [expr {$inner_east + $bank_width + $pin_channel}]
array set column_x      [list 0,0 $outer_west 0,1 $inner_west 1,1 $inner_east 1,0 $outer_east]
array set column_orient {0,0 MY 0,1 R0 1,1 MY 1,0 R0}

foreach macro [get_cells -filter "ref_name == $bank_master"] {
    set name [get_full_name $macro]
    regexp $bank_index $name -> i
    set bank  [expr {$i / 8}]
    set slot  [expr {$i % 8}]
    set side  [expr {$slot % 2}]
    set pair  [expr {$slot / 2}]
    set inner [expr {$pair % 2}]
    set macro_row [expr {2 * $bank + $pair / 2}]
    set y [expr {$block_top - ($macro_row + 1) * $bank_height - $macro_row * $bank_row_gap}]
    place_on_grid $name $column_x($side,$inner) $y $column_orient($side,$inner)
}

# ------------------------------------------------------------------------------
# North band
# ------------------------------------------------------------------------------
# The list SRAMs stand at the west side above the bank block, pins east into
# regroup. The staging SRAMs stand at the east side, pins west into scatter.
lassign [master_size $list_master] list_width list_height
set y [expr {$block_top + $bank_row_gap}]
foreach macro [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $list_master"] {get_full_name $cell}]] {
    place_on_grid $macro $outer_west $y MY
    set y [expr {$y + $list_height + $bank_row_gap}]
}

lassign [master_size $staging_master] staging_width staging_height
set y [expr {$block_top + $bank_row_gap}]
foreach macro [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $staging_master"] {get_full_name $cell}]] {
    place_on_grid $macro [expr {$spine_right - $spine_strip - $staging_width}] $y R0
    set y [expr {$y + $staging_height + $bank_row_gap}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Stations
# ------------------------------------------------------------------------------
# Each line's registers are held to a box across the centre channel, so the
# hops between stations stay as the bus plan places them. A scan flop is
# counted at the size of its scan twin, which replaces it after the floorplan.
proc register_area {inst} {
    set name [[$inst getMaster] getName]
    regsub {^DFF([HL])QN} $name {SDF\1} name
    lassign [master_size $name] width height
    return [expr {$width * $height}]
}

set channel_left  [expr {$inner_west + $bank_width + [lindex $macro_halo 0]}]
set channel_right [expr {$inner_east - [lindex $macro_halo 0]}]
set channel_width [expr {$channel_right - $channel_left}]
array unset line_members
foreach {pattern line} $stations {
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp "^$pattern" [string map {\\ ""} [$inst getName]]]} {
            lappend line_members($line) $inst
            incr members
        }
    }
    if {$members == 0} {
        error "floorplan: no cell matches station pattern $pattern"
    }
}

# The middle, in y, of a tile's pins of one group, such as load or result
proc tile_pin_middle {group} {
    global tile_master
    set low  ""
    set high ""
    foreach mterm [[[ord::get_db] findMaster $tile_master] getMTerms] {
        if {![string match "${group}_*" [$mterm getName]]} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set bottom [ord::dbu_to_microns [$shape yMin]]
                set top    [ord::dbu_to_microns [$shape yMax]]
                set low  [expr {$low eq "" ? $bottom : min($low, $bottom)}]
                set high [expr {$high eq "" ? $top : max($high, $top)}]
            }
        }
    }
    if {$low eq ""} {
        error "floorplan: tile $tile_master has no pin of group $group"
    }
    return [expr {($low + $high) / 2}]
}

foreach line [lsort [array names line_members]] {
    if {$line eq "head"} {
        set y $head_y
    } elseif {[regexp {^pins_([0-3])_([a-z]+)$} $line -> row group]} {
        set y [expr {$row_base + (3 - $row) * $row_pitch + [tile_pin_middle $group]}]
    } elseif {[regexp {^row_([0-3])$} $line -> row]} {
        set y [expr {$row_base + (3 - $row) * $row_pitch + $tile_height / 2}]
    } elseif {[regexp {^gap_([0-3])_([0-3])$} $line -> upper lower]} {
        set y [expr {$row_base + (3 - $lower) * $row_pitch + ($tile_height + $row_pitch) / 2}]
    }
    set area 0.0
    foreach inst $line_members($line) {
        set area [expr {$area + [register_area $inst]}]
    }
    set block_bottom [expr {$block_top - $block_height}]
    set halo_y [lindex $macro_halo 1]
    if {$y > $block_top - $station_height || $y < $block_bottom + $station_height} {
        set width $station_wide
    } else {
        set width $channel_width
    }
    set height [expr {max($station_height, $area / ($width * $station_density))}]
    set height [expr {ceil($height / 0.54) * 0.54}]
    set low  [expr {$y - $height / 2}]
    if {$y > $block_top - $station_height} {
        set low [expr {max($low, $block_top + $halo_y)}]
    } elseif {$y < $block_bottom + $station_height} {
        set low [expr {min($low, $block_bottom - $halo_y - $height)}]
    }
    set left [expr {($channel_left + $channel_right - $width) / 2}]
    set region [odb::dbRegion_create $block "station_$line"]
    odb::dbBox_create $region \
        [ord::microns_to_dbu $left] [ord::microns_to_dbu $low] \
        [ord::microns_to_dbu [expr {$left + $width}]] [ord::microns_to_dbu [expr {$low + $height}]]
    foreach inst $line_members($line) {
        $region addInst $inst
    }
    puts [format "floorplan: station line %-8s y %6.1f um, %4d cells, %6.1f um2, box %5.2f x %5.2f um from y %6.2f um" \
        $line $y [llength $line_members($line)] $area $width $height $low]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [get_ports $pattern]] {
            set name [get_full_name $port]
            if {[lsearch -exact $names $name] < 0} {
                lappend names $name
            }
        }
    }
    return $names
}

proc tile_scan_ports {parity} {
    set names {}
    foreach direction {scan_in scan_out} {
        for {set k $parity} {$k < 8} {incr k 2} {
            for {set c 0} {$c < 4} {incr c} {
                lappend names "$direction\[[expr {4 * $k + $c}]\]"
            }
        }
    }
    return $names
}

proc place_pin_row {ports left right} {
    global pin_layer pin_depth die_height
    set count [llength $ports]
    set step [expr {($right - $left) / $count}]
    set i 0
    foreach port $ports {
        set x [snap [expr {$left + ($i + 0.5) * $step}] 0.048 0.012]
        place_pin -pin_name $port -layer $pin_layer -location [list $x [expr {$die_height - $pin_depth / 2}]] \
            -pin_size [list 0.024 $pin_depth] -force_to_die_boundary -placed_status
        incr i
    }
}

set middle_ports [ports_matching $pins_middle]
set west_ports   [concat [tile_scan_ports 0] [ports_matching $pins_west]]
set east_ports   [concat [ports_matching $pins_east] [tile_scan_ports 1]]
set middle_x     [expr {($spine_left + $spine_right) / 2}]
set middle_span  [expr {[llength $middle_ports] * $middle_pitch}]

place_pin_row $west_ports [expr {$spine_left + $pin_gap}] [expr {$middle_x - $middle_span / 2 - $pin_gap}]
place_pin_row $middle_ports [expr {$middle_x - $middle_span / 2}] [expr {$middle_x + $middle_span / 2}]
place_pin_row $east_ports [expr {$middle_x + $middle_span / 2 + $pin_gap}] [expr {$spine_right - $pin_gap}]

# Strip of the clock trunk below the clk pin
set clock_x [ord::dbu_to_microns [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xCenter]]
set strip [odb::dbBlockage_create $block \
    [ord::microns_to_dbu [expr {$clock_x - $trunk_strip / 2}]] [ord::microns_to_dbu $core_margin] \
    [ord::microns_to_dbu [expr {$clock_x + $trunk_strip / 2}]] [ord::microns_to_dbu $core_top]]
$strip setSoft
puts [format "floorplan: clock trunk strip %.1f um wide at x %.2f um" $trunk_strip $clock_x]

set unplaced 0
foreach port [$block getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        puts "floorplan: port [$port getName] has no place"
        incr unplaced
    }
}
if {$unplaced > 0} {
    error "floorplan: $unplaced ports without a place"
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# The registers that take a stream input on D, straight or through one
# cell (the input mux of a skid buffer), or drive a stream output through
# at most a buffer or an inverter, are held to the north band, in the box of
# the band above which their pin stands. Data ports are taken first, so that
# a register that a valid or ready also reaches stays beside its data pin.
# A far port register left the port paths no setup slack to spend on hold
# repair.
proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_stream {name} {
    global port_streams
    foreach pattern $port_streams {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc input_registers {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net cells]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend found $inst
                }
                continue
            }
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            if {[is_repeater $inst]} {
                lappend pending [$output getNet] $cells
            } elseif {$cells == 0} {
                lappend pending [$output getNet] 1
            }
        }
    }
    return $found
}

proc output_registers {net} {
    set driver [[$net getFirstOutput] getInst]
    while {![is_flop $driver] && [is_repeater $driver] && [$driver findITerm A] ne "NULL"} {
        set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    }
    return [expr {[is_flop $driver] ? [list $driver] : {}}]
}

array unset box_members
array unset placed_register
set registers 0
set unregistered {}
set ports [lsort -command {apply {{a b} {
    expr {[regexp {_(valid|ready)$} [$a getName]] - [regexp {_(valid|ready)$} [$b getName]]}
}}} [$block getBTerms]]
foreach port $ports {
    set net [$port getNet]
    if {$net eq "NULL" || ![is_stream [$port getName]]} {
        continue
    }
    if {[$port getIoType] eq "INPUT"} {
        set found [input_registers $net]
    } else {
        set found [output_registers $net]
    }
    if {[llength $found] == 0} {
        lappend unregistered [$port getName]
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set index [expr {int(([ord::dbu_to_microns [$box xMin]] - $spine_left) / $port_box_width)}]
    foreach register $found {
        if {[info exists placed_register([$register getName])]} {
            continue
        }
        set placed_register([$register getName]) $index
        lappend box_members($index) $register
        incr registers
    }
}
puts "floorplan: [llength $unregistered] stream ports without a port register: $unregistered"

set fullest 0.0
foreach index [array names box_members] {
    set box_members($index) [lsort -unique $box_members($index)]
    set area 0.0
    foreach inst $box_members($index) {
        set area [expr {$area + [register_area $inst]}]
    }
    set fullest [expr {max($fullest, $area)}]
}
set band_depth [expr {ceil($fullest / ($port_box_width * $port_density) / 0.54) * 0.54}]

foreach index [lsort -integer [array names box_members]] {
    set left  [expr {$spine_left + $index * $port_box_width}]
    set right [expr {min($spine_right, $left + $port_box_width)}]
    set region [odb::dbRegion_create $block "port_box_$index"]
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu [expr {$core_top - $band_depth}]] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $core_top]
    foreach register $box_members($index) {
        $region addInst $register
    }
}
puts [format "floorplan: %d port registers in %d boxes of %.1f um, fullest %.1f um2, band %.2f um deep" \
    $registers [array size box_members] $port_box_width $fullest $band_depth]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_clock_layer

# ------------------------------------------------------------------------------
# Taps and macro keep-outs
# ------------------------------------------------------------------------------
# The vertical halo is wider than half a tile channel, so the channels between
# tile rows keep no rows and stay plain.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

write_db $build/2_1_floorplan.odb
report_design_area
