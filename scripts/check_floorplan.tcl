# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

source flow/$::env(LEVEL)/settings.tcl

set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/3_place.odb"}]
set report   [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/floorplan_check.rpt"}]
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set failures 0
set lines {}

proc result {name ok detail} {
    global failures lines
    set verdict [expr {$ok ? "pass" : "FAIL"}]
    if {!$ok} {
        incr failures
    }
    lappend lines [format "%-4s  %-28s %s" $verdict $name $detail]
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc on_grid {value step {origin 0}} {
    set steps [expr {($value - $origin) / $step}]
    return [expr {abs($steps - round($steps)) < 1e-3}]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
# Cells, taps and macros over the core, as sign-off counts it.
set used 0.0
foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_utilization [expr {$used / $core_area}]
result utilization [expr {$placed_utilization <= $max_utilization}] \
    [format "%.1f%% of the core, at most %.0f%%" [expr {100 * $placed_utilization}] [expr {100 * $max_utilization}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
lassign $macro_grid grid_x grid_y
set bad_orient {}
set off_grid   {}
set outside    {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[lsearch -exact {R0 MY} [$macro getOrient]] < 0} {
        lappend bad_orient "[$macro getName] [$macro getOrient]"
    }
    if {![on_grid [um [$box xMin]] $grid_x [um [$core xMin]]] || ![on_grid [um [$box yMin]] $grid_y]} {
        lappend off_grid [$macro getName]
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$macro getName]
    }
}
result macro_orientation [expr {[llength $bad_orient] == 0}] \
    "[llength $macros] macros in R0 or MY [lrange $bad_orient 0 3]"
result macro_grid [expr {[llength $off_grid] == 0}] \
    "origins on $grid_x um in x and $grid_y um in y [lrange $off_grid 0 3]"
result macro_inside_core [expr {[llength $outside] == 0}] [lrange $outside 0 3]

set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            incr overlaps
        }
    }
}
result macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# Each macro's pin edge faces its logic. The orientation rules are the
# floorplan's, restated here from the data flow.
set wrong_side {}
if {$level eq "tile"} {
    set buffers [lsort -dictionary [lmap m $macros {expr {[[$m getMaster] getName] eq "fakeram_256x128" ? [$m getName] : [continue]}}]]
    foreach macro $macros {
        set name [$macro getName]
        switch [[$macro getMaster] getName] {
            fakeram_256x128 {
                set want [expr {$name eq [lindex $buffers 0] ? "MY" : "R0"}]
            }
            default {
                set want R0
            }
        }
        if {[$macro getOrient] ne $want} {
            lappend wrong_side "$name [$macro getOrient]"
        }
    }
} else {
    set spine_middle [expr {([$core xMin] + [$core xMax]) / 2}]
    foreach macro $macros {
        set name [string map {\\ ""} [$macro getName]]
        set box [$macro getBBox]
        set master [[$macro getMaster] getName]
        if {$master eq $tile_master} {
            regexp $tile_index $name -> k
            set row_y [expr {$row_base + (3 - $k / 2) * $row_pitch}]
            set want [expr {$k % 2 ? "R0" : "MY"}]
            set west [expr {[$box xMax] < $spine_middle}]
            if {[$macro getOrient] ne $want || $west != ($k % 2 == 0) || abs([um [$box yMin]] - $row_y) > 0.2} {
                lappend wrong_side "$name [$macro getOrient] at [um [$box xMin]] [um [$box yMin]]"
            }
        } elseif {$master eq $bank_master} {
            # Pins face a pin channel: east for the outer west and inner east
            # columns, west for the other two.
            regexp $bank_index $name -> i
            set side  [expr {$i % 8 % 2}]
            set inner [expr {$i % 8 / 2 % 2}]
            set want  [expr {$side == $inner ? "MY" : "R0"}]
            if {[$macro getOrient] ne $want} {
                lappend wrong_side "$name [$macro getOrient]"
            }
        }
    }
}
result macro_pin_edges [expr {[llength $wrong_side] == 0}] "[lrange $wrong_side 0 3]"

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# No standard cell inside a macro's halo, and none in the channels between
# tile rows of the engine.
lassign $macro_halo halo_x halo_y
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set left   [expr {[$box xMin] - [ord::microns_to_dbu $halo_x] + 1}]
    set right  [expr {[$box xMax] + [ord::microns_to_dbu $halo_x] - 1}]
    set bottom [expr {[$box yMin] - [ord::microns_to_dbu $halo_y] + 1}]
    set top    [expr {[$box yMax] + [ord::microns_to_dbu $halo_y] - 1}]
    foreach cell $cells {
        set c [$cell getBBox]
        if {[$c xMin] < $right && $left < [$c xMax] && [$c yMin] < $top && $bottom < [$c yMax]} {
            incr intruders
        }
    }
}
result macro_keepout [expr {$intruders == 0}] "$intruders cells within $halo_x x $halo_y um of a macro"

if {$level eq "engine"} {
    set in_channels 0
    foreach tile [lmap m $macros {expr {[[$m getMaster] getName] eq $tile_master ? $m : [continue]}}] {
        set t [$tile getBBox]
        set top [expr {[$t yMax] + [ord::microns_to_dbu [expr {$row_pitch - [um [$t dy]]}]]}]
        foreach cell $cells {
            set c [$cell getBBox]
            if {[$c xMin] < [$t xMax] && [$t xMin] < [$c xMax] && [$c yMin] < $top && [$t yMax] < [$c yMax]} {
                incr in_channels
            }
        }
    }
    result tile_channels [expr {$in_channels == 0}] "$in_channels cells in the channels between tile rows"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc pin_box {name} {
    set port [[ord::get_db_block] findBTerm $name]
    return [[lindex [$port getBPins] 0] getBBox]
}

set misplaced {}
set wrong_layer {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set pin [lindex [$port getBPins] 0]
    set box [$pin getBBox]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    if {$level eq "tile"} {
        set ok [expr {[$box xMin] == [$die xMin]}]
        set layer_ok [expr {[lsearch -exact $pin_layers $layer] >= 0}]
    } else {
        set ok [expr {[$box yMax] == [$die yMax] && [$box xMin] > [$core xMin] + [ord::microns_to_dbu 100] && [$box xMax] < [$core xMax] - [ord::microns_to_dbu 100]}]
        set layer_ok [expr {$layer eq $pin_layer}]
    }
    if {!$ok} {
        lappend misplaced [$port getName]
    }
    if {!$layer_ok} {
        lappend wrong_layer "[$port getName] $layer"
    }
}
set edge [expr {$level eq "tile" ? "west edge" : "north edge of the spine"}]
result pin_side [expr {[llength $misplaced] == 0}] "signal pins on the $edge [lrange $misplaced 0 3]"
result pin_layers [expr {[llength $wrong_layer] == 0}] "[lrange $wrong_layer 0 3]"

set clock_box [pin_box clk]
if {$level eq "tile"} {
    set clock_y [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
    set middle  [expr {[um [$die dy]] / 2}]
    result clock_pin_middle [expr {abs($clock_y - $middle) < 1.0}] [format "clk at y %.2f, middle %.2f" $clock_y $middle]

    # Groups in order from north to south, bcast_ around the middle group
    set order_ok 1
    set previous_bottom [um [$die yMax]]
    foreach pattern $pin_order {
        set ys [lmap port [get_ports $pattern] {um [[pin_box [get_full_name $port]] yMin]}]
        set top [tcl::mathfunc::max {*}$ys]
        set bottom [tcl::mathfunc::min {*}$ys]
        if {$top > $previous_bottom} {
            set order_ok 0
        }
        set previous_bottom $bottom
    }
    result pin_order $order_ok "[join $pin_order {, }] from north to south"
} else {
    set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
    set middle  [expr {[um [$die dx]] / 2}]
    result clock_pin_middle [expr {abs($clock_x - $middle) < 2.0}] [format "clk at x %.2f, middle %.2f" $clock_x $middle]
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
# No wire, via or supply shape above the level's top layer.
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
set supply_top [[$tech findLayer $pin_layer_power] getRoutingLevel]
set above 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set layer [$box getTechLayer]
            } elseif {[$box getTechVia] ne "NULL"} {
                set layer [[$box getTechVia] getTopLayer]
            } else {
                set layer [[$box getBlockVia] getTopLayer]
            }
            if {$layer ne "NULL" && [$layer getRoutingLevel] > max($top_level, $supply_top)} {
                incr above
            }
        }
    }
}
result routing_layers [expr {$above == 0 && $top_level <= [[$tech findLayer $limit_layer] getRoutingLevel]}] \
    "signals up to $max_layer, supply up to $pin_layer_power, $above shapes above"

if {$level eq "engine"} {
    set layer [$tech findLayer $noc_layer]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set noc {}
    for {set i 0} {$i < [llength $tracks]} {incr i $noc_track_step} {
        lappend noc [lindex $tracks $i]
    }

    # Every NoC track carries a blockage over the whole height
    array unset blocked
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            set blocked([expr {([$box xMin] + [$box xMax]) / 2}]) 1
        }
    }
    set open 0
    foreach x $noc {
        if {![info exists blocked($x)]} {
            incr open
        }
    }
    result noc_blockages [expr {$open == 0}] "[llength $noc] NoC tracks, $open without a blockage"

    # M7 supply straps are one track wide, on engine tracks only
    set strap_faults 0
    set straps 0
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer || [$box dy] < [$box dx]} {
                    continue
                }
                incr straps
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                set index  [expr {($centre - [lindex $tracks 0]) / double($pitch)}]
                if {[$box dx] > [$layer getWidth] || abs($index - round($index)) > 1e-6 || int(round($index)) % $noc_track_step == 0} {
                    incr strap_faults
                }
            }
        }
    }
    result noc_power_straps [expr {$strap_faults == 0}] "$straps M7 supply straps, $strap_faults wide or on a NoC track"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Follows each chain from scan_in to scan_out through buffers, and checks
# length, clock domain, synchronizer order and that every scan flop is on
# exactly one chain.
# Buffers and inverters that repair puts on a net; an inverter flips polarity
proc repeater_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB*x* $master] || [string match INV* $master]} {
        return [$inst findITerm A]
    }
    return NULL
}

proc inverts {inst} {
    return [string match INV* [[$inst getMaster] getName]]
}

proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend found "port [$port getName]"
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found "flop [$inst getName]"
            } elseif {[repeater_input $inst] eq $iterm} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        set next NULL
        foreach pin {CLK A} {
            if {[$source findITerm $pin] ne "NULL"} {
                set next [[$source findITerm $pin] getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

set scan_flops 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

array unset seen
set stitched 0
foreach chain $scan_chains {
    lassign $chain domain index
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set ending ""
    set faults {}
    while {$net ne "NULL"} {
        set loads [lmap load [scan_loads $net] {expr {[lindex $load 0] eq "flop" || [lindex $load 1] eq "scan_out\[$index\]" ? $load : [continue]}}]
        set flop_loads [lmap load $loads {expr {[lindex $load 0] eq "flop" ? [lindex $load 1] : [continue]}}]
        if {[llength $flop_loads] > 1} {
            lappend faults "fork after [llength $flops] flops"
            break
        }
        if {[llength $flop_loads] == 0} {
            if {[llength $loads] == 1} {
                set ending [lindex $loads 0 1]
            }
            break
        }
        set name [lindex $flop_loads 0]
        if {[info exists seen($name)]} {
            lappend faults "loop at $name"
            break
        }
        set seen($name) $index
        lappend flops $name
        set inst [$block findInst $name]
        if {[clock_port $inst] ne $domain} {
            lappend faults "$name on [clock_port $inst]"
        }
        set net [[$inst findITerm QN] getNet]
    }
    if {$ending ne "scan_out\[$index\]"} {
        lappend faults "does not reach scan_out\[$index\]"
    }

    # A synchronizer's first stage is followed by its own second stage
    set synchronizers 0
    for {set i 0} {$i < [llength $flops]} {incr i} {
        set name [string map {\\ ""} [lindex $flops $i]]
        if {[regexp $sync_stage $name -> prefix stage] && $stage == 0} {
            incr synchronizers
            set next [string map {\\ ""} [lindex $flops [expr {$i + 1}]]]
            if {![regexp $sync_stage $next -> next_prefix next_stage] || $next_prefix ne $prefix || $next_stage != 1} {
                lappend faults "ends or leaves on first stage $name"
            }
        }
    }
    incr stitched [llength $flops]
    result "chain_$index" [expr {[llength $faults] == 0 && [llength $flops] > 0}] \
        "[llength $flops] flops on $domain, $synchronizers synchronizers [lrange $faults 0 2]"
}
result chain_coverage [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on the chains"

# scan_en reaches every scan enable through a repeater tree, with an even
# number of inverters and no net over the fanout limit
set enable_net [[$block findBTerm $scan_enable] getNet]
set widest 0
set reached 0
set inverted 0
set nets [list [list $enable_net 0]]
while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net parity
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[$inst getMaster] getName]]} {
            incr reached
            if {$parity} {
                incr inverted
            }
        } elseif {[repeater_input $inst] eq $iterm} {
            lappend nets [list [[$inst findITerm Y] getNet] [expr {$parity ^ [inverts $inst]}]]
        }
    }
    set widest [expr {max($widest, $loads)}]
}
result scan_enable_tree [expr {$widest <= $max_fanout && $reached == $scan_flops && $inverted == 0}] \
    "$reached of $scan_flops enables reached, $inverted inverted, widest net $widest loads"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set sink [open $report w]
puts $sink "floorplan check: $level, $database"
foreach line $lines {
    puts $sink $line
}
puts $sink [expr {$failures == 0 ? "PASS" : "FAIL: $failures checks"}]
close $sink
foreach line $lines {
    puts $line
}
if {$failures > 0} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
