# ==============================================================================
# bus_plan_check.tcl : engine bus segments and the NoC tracks
# ==============================================================================

source flow/engine/settings.tcl
set_thread_count 4

set routed_layout $::env(LAYOUT)
set placed_layout $::env(PLACED_LAYOUT)
set report        $::env(REPORT)
set failures      0
set lines         {}

proc result {name ok detail} {
    global failures lines
    if {!$ok} {
        incr failures
    }
    lappend lines [format "%-4s  %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The placed layout stands in until the routed one exists, so that lengths
# and slack of the plan can be read early. The route is then reported missing.
if {[file exists $routed_layout]} {
    set layout $routed_layout
} elseif {[file exists $placed_layout]} {
    set layout $placed_layout
} else {
    puts "bus plan: FAIL: neither $routed_layout nor $placed_layout exists"
    exit 1
}

foreach library $slow_liberty {
    read_liberty $library
}
if {[string match *.def $layout]} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Every signal net with two pins or more must carry a wire
set routed_nets 0
set open_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open_nets
    }
}
set routed [expr {$routed_nets > 0 && $open_nets == 0}]
if {$layout ne $routed_layout} {
    result route 0 "$routed_layout missing, $layout stands in"
} else {
    result route $routed "$routed_nets signal nets routed, $open_nets without a wire"
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# Routed wires are extracted, placed ones estimated with ideal clocks
set ::clock_tree_built $routed
read_sdc constraints/engine_func.sdc
source $rc_script
if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Wire shapes
# ------------------------------------------------------------------------------
# Layers of a routed net, with its shapes on the NoC layer as x ranges
array set net_layers {}
array set net_noc_shapes {}
set noc [$tech findLayer $noc_layer]
set noc_layer_length 0

proc wire_shapes {net} {
    global net_layers net_noc_shapes noc
    set name [$net getName]
    if {[info exists net_layers($name)]} {
        return
    }
    set layers {}
    set ranges {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set via_layers [list [$via getBottomLayer] [$via getTopLayer]]
                if {[lsearch -exact $via_layers $noc] >= 0} {
                    lappend ranges [list [$shape xMin] [$shape xMax]]
                }
                continue
            }
            set layer [$shape getTechLayer]
            lappend layers [$layer getName]
            if {$layer eq $noc} {
                lappend ranges [list [$shape xMin] [$shape xMax]]
                set ::noc_layer_length [expr {$::noc_layer_length + max([$shape getDX], [$shape getDY])}]
            }
        }
    }
    set net_layers($name) [lsort -unique $layers]
    set net_noc_shapes($name) $ranges
}

# ------------------------------------------------------------------------------
# NoC tracks
# ------------------------------------------------------------------------------
# Every noc_track_step-th track of the NoC layer, from the first one at the
# west edge, belongs to the chip. A shape of the engine touches a track when
# it overlaps the width of a wire centred on it.
set grid [$block findTrackGrid $noc]
if {$grid eq "NULL"} {
    puts "bus plan: FAIL: no $noc_layer tracks in $layout"
    exit 1
}
set tracks [lsort -integer [$grid getGridX]]
set reserved {}
for {set i 0} {$i < [llength $tracks]} {incr i $noc_track_step} {
    lappend reserved [lindex $tracks $i]
}
set half_width [expr {[$noc getWidth] / 2}]

proc on_reserved {low high} {
    global reserved half_width
    set index [lsearch -bisect -integer $reserved [expr {$high + $half_width - 1}]]
    if {$index < 0} {
        return 0
    }
    return [expr {[lindex $reserved $index] + $half_width > $low}]
}

set hits {}
foreach net [$block getNets] {
    wire_shapes $net
    foreach range $net_noc_shapes([$net getName]) {
        if {[on_reserved {*}$range]} {
            lappend hits "[$net getName] at x [um [lindex $range 0]]"
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set touches [expr {[$via getBottomLayer] eq $noc || [$via getTopLayer] eq $noc}]
            } else {
                set touches [expr {[$box getTechLayer] eq $noc}]
            }
            if {$touches && [on_reserved [$box xMin] [$box xMax]]} {
                lappend hits "[$net getName] strap at x [um [$box xMin]]"
            }
        }
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $noc && [on_reserved [$box xMin] [$box xMax]]} {
                lappend hits "port [$port getName] at x [um [$box xMin]]"
            }
        }
    }
}

# A master with any shape on the NoC layer counts with its whole outline
set noc_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set shapes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend shapes {*}[$mpin getGeometry]
            }
        }
        foreach box $shapes {
            if {[$box getTechLayer] eq $noc} {
                lappend noc_masters [$master getName]
                break
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[lsearch -exact $noc_masters [[$inst getMaster] getName]] >= 0} {
        set box [$inst getBBox]
        if {[on_reserved [$box xMin] [$box xMax]]} {
            lappend hits "instance [$inst getName]"
        }
    }
}
result noc_tracks [expr {[llength $hits] == 0}] \
    "[llength $reserved] reserved $noc_layer tracks, [llength $hits] engine shapes on them [lrange $hits 0 3]"

# ------------------------------------------------------------------------------
# Track budget of the NoC layer
# ------------------------------------------------------------------------------
# Tracks over the spine, between the tile columns, by owner: the chip's NoC,
# the engine's supply straps and the engine's signals. The signal share is the
# engine's wire length on the layer against the length of its free tracks.
set spine_low  0
set spine_high [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mme_tile"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [[$block getDieArea] xMax] / 2} {
        set spine_low [expr {max($spine_low, [$box xMax])}]
    } else {
        set spine_high [expr {min($spine_high, [$box xMin])}]
    }
}
set strap_tracks {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $noc && [$box getDY] > [$box getDX]} {
                lappend strap_tracks [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
set strap_tracks [lsort -integer -unique $strap_tracks]
set counts [dict create noc 0 power 0 signal 0]
for {set i 0} {$i < [llength $tracks]} {incr i} {
    set x [lindex $tracks $i]
    if {$x < $spine_low || $x > $spine_high} {
        continue
    }
    if {$i % $noc_track_step == 0} {
        dict incr counts noc
    } elseif {[lsearch -sorted -integer $strap_tracks $x] >= 0} {
        dict incr counts power
    } else {
        dict incr counts signal
    }
}
set spine_tracks [expr {[dict get $counts noc] + [dict get $counts power] + [dict get $counts signal]}]
set free_length [expr {[dict get $counts signal] * double([[$block getDieArea] yMax])}]
set signal_share [expr {$free_length > 0 ? 100.0 * $noc_layer_length / $free_length : 0.0}]
result m7_budget [expr {[dict get $counts signal] > 0 && $signal_share < 100.0}] \
    [format "%d %s tracks over the spine (x %.1f to %.1f um): NoC %d, supply %d, signal %d; signal wires %.0f um, %.1f%% of the signal tracks" \
        $spine_tracks $noc_layer [um $spine_low] [um $spine_high] [dict get $counts noc] [dict get $counts power] \
        [dict get $counts signal] [um $noc_layer_length] $signal_share]

# ------------------------------------------------------------------------------
# Segments
# ------------------------------------------------------------------------------
# Each segment of the plan, with the registers or blocks at its two ends as
# patterns on instance names, several pairs where it runs both ways, and its
# planned layers and repeaters. Tile and SRAM ends are their instances, so
# that their pins are the start and end points.
set bank_macro {^u_act_bank\.g_macro\[[0-9]+\]\.u_sram\.u_macro$}
set segments [list \
    B1 [list $bank_macro {^u_bcast_head\.out_data}] "M4 M5" "1" \
    B2 {{^u_sequencer\.(step_|read_)} {^(u_bcast_head\.out_|u_act_bank\.request_)}} "M5" "0" \
    B3 {{^u_bcast_head\.out_} {^g_bcast_trunk\[[0-9]\]\.u_station\.out_}} "M5" "0" \
    B4 {{^g_bcast_trunk\[[0-9]\]\.u_station\.out_} {^g_bcast_row\[[0-9]\]\.u_station\.out_}} "M5" "0" \
    B5 {{^g_bcast_row\[[0-9]\]\.u_station\.out_} {^u_tile_[0-7]$}} "M4 M6" "0 or 1" \
    L1 {{^weight_beat_} {^u_weight_dist\.}} "M5" "1" \
    L2 {{^u_weight_dist\.load_} {^g_load_trunk\[0\]\.u_station\.out_}} "M5" "0" \
    L3 {{^u_weight_dist\.load_} {^g_load_trunk\[1\]\.u_station\.out_}} "M7" "1" \
    L4 {{^g_load_trunk\[[0-9]\]\.u_station\.out_} {^g_load_row\[[0-9]\]\.u_station\.out_}} "M5" "0" \
    L5 {{^g_load_row\[[0-9]\]\.u_station\.out_} {^u_tile_[0-7]$}} "M4 M6" "0 or 1" \
    R1 {{^u_tile_[0-7]$} {^g_result_row\[[0-9]\]\.u_station\.out_}} "M4 M6" "0 or 1" \
    R2 {{^g_result_row\[[0-9]\]\.u_station\.out_} {^g_result_trunk\[[0-9]\]\.u_station\.out_}} "M5" "0" \
    R3 {{^g_result_trunk\[0\]\.u_station\.out_} {^u_result_head\.out_}} "M5" "0" \
    R4 {{^g_result_trunk\[1\]\.u_station\.out_} {^u_result_head\.out_}} "M7" "1" \
    R5 {{^u_result_head\.out_(valid|data)} {^u_scatter\.capture_}} "M4 M5" "0" \
    R6 {{^u_result_head\.out_(code|book)_free} {^u_sequencer\.}} "M7" "1" \
    A1 {{^beat_} {^u_act_bank\.write_}} "M7" "1" \
    A2 [list {^u_act_bank\.write_} $bank_macro] "M5 M4" "2 to 4" \
    Q1 {{^u_regroup\.} {^u_sequencer\.} {^u_sequencer\.} {^u_regroup\.}} "M7" "2" \
    Q2 {{^u_sequencer\.} {^u_scatter\.} {^u_scatter\.} {^u_sequencer\.}} "M7" "2" \
    Q3 {{^u_sequencer\.} {^u_weight_dist\.} {^u_weight_dist\.} {^u_sequencer\.}} "M7" "1" \
    Q4 {{^u_sequencer\.} {^u_gather_port\.} {^u_gather_port\.} {^u_sequencer\.}} "M7" "2" \
    Q5 {{^u_sequencer\.} {^u_batch_tracker\.} {^u_batch_tracker\.} {^u_sequencer\.}} "M7" "2" \
    Q6 {{^u_sequencer\.} {^u_act_bank\.(fill_|rows_owed)} {^u_act_bank\.(fill_|rows_owed|bank_free)} {^u_sequencer\.}} "M5" "0" \
    G1 {{^gather_sent} {^u_weight_dist\.} {^gather_sent} {^u_act_bank\.rows_owed}} "M5 M7" "0 or 1" \
    T1 {{^u_control\.u_core\.tile_rst_n} {^u_bcast_head\.out_tile_rst_n}} "M7" "1" \
    T2 {{^u_control\.u_core\.core_rst\$} {}} "M7 M5" "tree" \
]

set instance_names {}
foreach inst [$block getInsts] {
    lappend instance_names [string map {\\ ""} [$inst getName]]
}

proc instances_matching {pattern} {
    global instance_names
    set found {}
    foreach name [lsearch -all -inline -regexp $instance_names $pattern] {
        lappend found [sta::find_instance $name]
    }
    return $found
}

# Splits a pin's full name into its instance and terminal, or a port
proc pin_location {name} {
    set block [ord::get_db_block]
    set slash [string last / $name]
    if {$slash < 0} {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    } else {
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        set box [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getBBox]
    }
    return [list [um [$box xCenter]] [um [$box yCenter]]]
}

proc is_repeater {cell} {
    return [regexp {^(BUF|INV|HB|CKINV)} $cell]
}

set extremes {}
set table [list [format "%-4s %5s %5s %9s %-9s %-11s %-11s %-8s %6s %9s" \
    ID paths from "length um" planned layers "repeaters" expected "M7" "slack ps"]]
foreach {id pairs planned_layers expected} $segments {
    set ends {}
    foreach {from to} $pairs {
        set sources [instances_matching $from]
        if {[llength $sources] == 0} {
            continue
        }
        if {$to eq ""} {
            lappend ends {*}[find_timing_paths -from $sources -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1]
        } else {
            set sinks [instances_matching $to]
            if {[llength $sinks] > 0} {
                lappend ends {*}[find_timing_paths -from $sources -to $sinks -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1]
            }
        }
    }
    if {[llength $ends] == 0} {
        result "segment $id" 0 "no path between its ends in the netlist"
        continue
    }

    # Each path from its start point, the driver, to its end point
    set worst 1e30
    set longest 0.0
    set fewest 1000000
    set most 0
    set starts {}
    set layers {}
    set m7_shapes 0
    set lost 0
    set longest_path -
    set worst_path -
    foreach end $ends {
        set pins [lreverse [[$end path] pins]]
        set first [lsearch -exact $pins [$end startpoint]]
        if {$first < 0} {
            incr lost
            continue
        }
        set data [lrange $pins $first end]
        set driver [get_full_name [lindex $data 0]]
        set receiver [get_full_name [lindex $data end]]
        lappend starts $driver
        lassign [pin_location $driver] x0 y0
        lassign [pin_location $receiver] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$length > $longest} {
            set longest $length
            set longest_path "$driver to $receiver"
        }
        set slack [expr {[$end slack] * 1e12}]
        if {$slack < $worst} {
            set worst $slack
            set worst_path "$driver to $receiver"
        }

        set repeaters 0
        set cells {}
        foreach pin [lrange $data 1 end-1] {
            set inst [sta::Pin_instance $pin]
            set name [get_full_name $inst]
            if {[lsearch -exact $cells $name] < 0} {
                lappend cells $name
                incr repeaters [is_repeater [get_property $inst ref_name]]
            }
        }
        set fewest [expr {min($fewest, $repeaters)}]
        set most [expr {max($most, $repeaters)}]

        foreach pin [lrange $data 0 end-1] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
            if {$net eq "NULL"} {
                continue
            }
            wire_shapes $net
            lappend layers {*}$net_layers([$net getName])
            incr m7_shapes [llength $net_noc_shapes([$net getName])]
        }
    }
    set layers [lsort -unique $layers]
    set found [expr {$fewest == $most ? $most : "$fewest to $most"}]
    lappend table [format "%-4s %5d %5d %9.1f %-9s %-11s %-11s %-8s %6d %9.1f" \
        $id [llength $ends] [llength [lsort -unique $starts]] $longest [join $planned_layers ,] \
        [expr {$routed ? [join $layers ,] : "unrouted"}] $found $expected $m7_shapes $worst]
    set detail [format "worst setup slack %.1f ps" $worst]
    if {$lost > 0} {
        append detail ", $lost paths without a start point"
    }
    result "segment $id" [expr {$worst >= 0 && $lost == 0}] $detail
    lappend extremes [format "%-4s longest %s" $id $longest_path] [format "%-4s worst   %s" $id $worst_path]
}

# ------------------------------------------------------------------------------
# Traced nets
# ------------------------------------------------------------------------------
# scan_en is held in every mode and the tile chains shift only in the shift
# mode, so these are followed through their repeaters instead of timed.
proc trace_net {net} {
    set loads {}
    set repeaters 0
    set nets [list $net]
    set all_nets {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend all_nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [$inst findITerm Y]
            if {[is_repeater [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                incr repeaters
                lappend nets [$output getNet]
            } else {
                lappend loads "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"
            }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend loads [$port getName]
            }
        }
    }
    return [list $loads $repeaters $all_nets]
}

proc trace_row {source traced} {
    global net_layers net_noc_shapes
    lassign $traced loads repeaters nets
    lassign [pin_location $source] x0 y0
    set longest 0.0
    foreach load $loads {
        lassign [pin_location $load] x1 y1
        set longest [expr {max($longest, abs($x1 - $x0) + abs($y1 - $y0))}]
    }
    set layers {}
    set m7_shapes 0
    foreach net $nets {
        wire_shapes $net
        lappend layers {*}$net_layers([$net getName])
        incr m7_shapes [llength $net_noc_shapes([$net getName])]
    }
    return [list $longest $repeaters [lsort -unique $layers] $m7_shapes [llength $loads]]
}

set enable [$block findBTerm $scan_enable]
lassign [trace_row $scan_enable [trace_net [$enable getNet]]] longest repeaters layers m7_shapes loads
lappend table [format "%-4s %5d %5d %9.1f %-9s %-11s %-11s %-8s %6d %9s" \
    E1 $loads 1 $longest M7,M6 [expr {$routed ? [join $layers ,] : "unrouted"}] $repeaters tree $m7_shapes shift]

# scan_en changes only with the clocks stopped, between the shift and the
# capture cycles of a test, and must reach every load within the window that
# the test protocol leaves before the next clock edge.
set window $::env(SCAN_EN_WINDOW)
unset_case_analysis [get_ports $scan_enable]
set_input_delay -clock clk 0 [get_ports $scan_enable]
set latest 0.0
set latest_pin ""
foreach end [find_timing_paths -from [get_ports $scan_enable] -path_delay max -endpoint_path_count 1 \
        -group_path_count 100000] {
    set arrival [get_property $end arrival]
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name [get_property $end endpoint]]
    }
}
result "segment E1" [expr {$latest > 0 && $latest <= $window}] \
    [format "scan_en reaches its last load %s at %.1f ps, window %.1f ps" $latest_pin $latest $window]

# Tile chain c of tile k enters at scan_in[4k+c] and leaves at scan_out[4k+c]
set longest_chain 0.0
set fewest 1000000
set most 0
set layers {}
set m7_shapes 0
set broken {}
for {set k 0} {$k < 8} {incr k} {
    set tile [$block findInst u_tile_$k]
    for {set c 0} {$c < 4} {incr c} {
        set chain [expr {4 * $k + $c}]
        set pairs [list "scan_in\[$chain\]" [[$block findBTerm "scan_in\[$chain\]"] getNet] "u_tile_$k/scan_in\[$c\]" \
                        "u_tile_$k/scan_out\[$c\]" [[$tile findITerm "scan_out\[$c\]"] getNet] "scan_out\[$chain\]"]
        foreach {source net target} $pairs {
            if {$net eq "NULL"} {
                lappend broken $source
                continue
            }
            set traced [trace_net $net]
            if {[lindex $traced 0] ne [list $target]} {
                lappend broken "$source to [lindex $traced 0]"
                continue
            }
            lassign [trace_row $source $traced] length repeaters net_layers_found shapes
            set longest_chain [expr {max($longest_chain, $length)}]
            set fewest [expr {min($fewest, $repeaters)}]
            set most [expr {max($most, $repeaters)}]
            lappend layers {*}$net_layers_found
            incr m7_shapes $shapes
        }
    }
}
lappend table [format "%-4s %5d %5d %9.1f %-9s %-11s %-11s %-8s %6d %9s" \
    C1 64 64 $longest_chain M7,M6 [expr {$routed ? [join [lsort -unique $layers] ,] : "unrouted"}] \
    "$fewest to $most" "2 or 3" $m7_shapes shift]
result "segment C1" [expr {[llength $broken] == 0}] "[expr {64 - [llength $broken]}] of 64 tile chain hops join their pins [lrange $broken 0 3]"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set sink [open $report w]
puts $sink "bus plan: $layout, slow corner, [expr {$routed ? {extracted} : {placement estimate}}]"
foreach line [concat $table {""} $lines {""} $extremes] {
    puts $sink $line
    puts $line
}
puts $sink [expr {$failures == 0 ? "PASS" : "FAIL: $failures items"}]
close $sink
if {$failures > 0} {
    puts "bus plan: FAIL: $failures items"
    exit 1
}
puts "bus plan: PASS"
