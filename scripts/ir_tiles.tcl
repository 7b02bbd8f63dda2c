# ==============================================================================
# ir_tiles.tcl : engine IR drop with each tile's current spread over its
#                supply landings
# ==============================================================================
# The engine reaches each tile's M6 supply straps through via stacks from
# its M7 straps. Here each tile's power is drawn evenly at those landings,
# one small load on each, in place of at the tile as a whole, and the drop
# is read at the landings, the tile's supply pins as the engine feeds them.
# Every other instance draws its own power. The supplies enter only at the
# feed points of the sign-off configuration. The tile's own drop below its
# straps is the tile's own IR check.
#
# Environment: LAYOUT (routed engine database), INPUTS (from ir_inputs.py),
# OUT (folder), REPORT.

source flow/engine/settings.tcl
set_thread_count 4

foreach key {INPUTS OUT REPORT} {
    if {![info exists ::env($key)]} { error "ir tiles: missing environment $key" }
}
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build/6_final.odb"}]
foreach path [list $layout $::env(INPUTS) $rc_script] {
    if {![file exists $path]} { error "ir tiles: missing $path" }
}
source $::env(INPUTS)
set out $::env(OUT)
file mkdir $out

read_db $layout
set db    [ord::get_db]
set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Resistances
# ------------------------------------------------------------------------------
# The platform's RC script gives each routing layer's resistance per micron
# of a minimum-width wire and each cut's resistance. A layer's sheet
# resistance is the former times its minimum width. M8 and M9 have no entry
# there and take M7's sheet resistance, and V9 takes V8's cut.
set sheet [dict create]
set cut   [dict create]
set rc [open $rc_script]
foreach line [split [read $rc] \n] {
    if {[regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
        set layer [$tech findLayer $name]
        set width [expr {double([$layer getWidth]) / $dbu}]
        dict set sheet $name [expr {$kohm * 1000.0 * $width}]
    } elseif {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
        dict set cut $name [expr {$kohm * 1000.0}]
    }
}
close $rc
foreach {name from} {M8 M7 M9 M7} {
    if {![dict exists $sheet $name]} { dict set sheet $name [dict get $sheet $from] }
}
if {![dict exists $cut V9]} { dict set cut V9 [dict get $cut V8] }
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $sheet $name]} { error "ir tiles: missing the resistance of $name" }
    [$tech findLayer $name] setResistance [dict get $sheet $name]
}
foreach name {V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    if {![dict exists $cut $name]} { error "ir tiles: missing the resistance of $name" }
    [$tech findLayer $name] setResistance [dict get $cut $name]
}

# ------------------------------------------------------------------------------
# Loads on the tile landings
# ------------------------------------------------------------------------------
# A landing is a via from M6 to M7 of the supply net whose centre lies inside
# a tile. The load is a block of its own, one M6 pin over the landing.
set tiles {}
foreach name [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $tile_master ? [$inst getName] : [continue]}
}]] {
    lappend tiles [$block findInst $name]
}
if {[llength $tiles] != 8} { error "ir tiles: missing tiles, [llength $tiles] of 8 found" }

set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set half_x [expr {int(0.072 * $dbu)}]
set half_y [expr {int([$m6 getWidth] / 2)}]
set lef [open $out/ir_loads.lef w]
puts $lef "# Written by scripts/ir_tiles.tcl: loads of the distributed IR drop check"
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach {net_name use} {VDD POWER VSS GROUND} {
    set w [format %.3f [expr {2.0 * $half_x / $dbu}]]
    set h [format %.3f [expr {2.0 * $half_y / $dbu}]]
    puts $lef "MACRO IR_LOAD_$net_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $w BY $h ;"
    puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 $w $h ;\n    END\n  END $net_name"
    puts $lef "END IR_LOAD_$net_name"
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $out/ir_loads.lef

proc via_layers {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    if {$via eq "NULL"} { return {} }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set loads [dict create]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set master [$db findMaster IR_LOAD_$net_name]
    foreach tile $tiles {
        dict set loads $net_name [$tile getName] {}
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [via_layers $box] ne {M6 M7}} { continue }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach tile $tiles {
                set bbox [$tile getBBox]
                if {$x > [$bbox xMin] && $x < [$bbox xMax] && $y > [$bbox yMin] && $y < [$bbox yMax]} {
                    set name "ir_load_[string tolower $net_name]_[$tile getName]_[llength [dict get $loads $net_name [$tile getName]]]"
                    set inst [odb::dbInst_create $block $master $name]
                    $inst setOrigin [expr {$x - $half_x}] [expr {$y - $half_y}]
                    $inst setPlacementStatus FIRM
                    set iterm [$inst findITerm $net_name]
                    if {$iterm eq "NULL"} { error "ir tiles: missing pin $net_name on [$master getName]" }
                    $iterm connect $net
                    set list [dict get $loads $net_name [$tile getName]]
                    dict set loads $net_name [$tile getName] [lappend list $inst]
                    break
                }
            }
        }
    }
    foreach tile $tiles {
        set count [llength [dict get $loads $net_name [$tile getName]]]
        if {$count == 0} { error "ir tiles: missing $net_name landings on [$tile getName]" }
        puts "ir tiles: [$tile getName] $net_name $count landings"
    }
}

# ------------------------------------------------------------------------------
# Powers
# ------------------------------------------------------------------------------
set listed 0
set macro_added 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $tile_master || [string match IR_LOAD_* $master_name]} { continue }
    set name [string map {\\ {}} [$inst getName]]
    set watts 0.0
    if {[dict exists $ir_instance_watts $name]} {
        set watts [dict get $ir_instance_watts $name]
        incr listed
    }
    if {[dict exists $ir_macro_watts $master_name]} {
        set watts [expr {$watts + [dict get $ir_macro_watts $master_name]}]
        incr macro_added
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
if {$listed != [dict size $ir_instance_watts]} {
    error "ir tiles: missing instances, $listed of [dict size $ir_instance_watts] with power found in the layout"
}
foreach tile $tiles {
    set_pdnsim_inst_power -inst [$tile getName] -power 0.0
    foreach net_name {VDD VSS} {
        set share [expr {$ir_tile_watts / [llength [dict get $loads $net_name [$tile getName]]]}]
        foreach inst [dict get $loads $net_name [$tile getName]] {
            set_pdnsim_inst_power -inst [$inst getName] -power $share
        }
    }
}
puts "ir tiles: $listed instances with power, $macro_added SRAMs with their added power, tiles [format %.2f [expr {$ir_tile_watts * 1000}]] mW each"

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------
# Each net enters only at the feed points, each a square as wide as the M9
# strap that it lies on.
foreach net_name {VDD VSS} {
    set points [dict get $ir_sources $net_name]
    set volts [expr {$net_name eq "VDD" ? $ir_volts : 0.0}]
    set sink [open $out/$net_name.sources w]
    foreach point $points {
        lassign $point layer_name x y
        if {$layer_name ne "M9"} { error "ir tiles: feed point on $layer_name, where only M9 is read" }
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set on_wire 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && $px >= [$box xMin] && $px <= [$box xMax]
                        && $py >= [$box yMin] && $py <= [$box yMax]} {
                    set on_wire 1
                    break
                }
            }
            if {$on_wire} { break }
        }
        if {!$on_wire} { error "ir tiles: missing an M9 wire of $net_name under the feed point $x $y" }
        puts $sink "$x, $y, $strap9_width, $volts"
    }
    close $sink
    puts "ir tiles: $net_name fed at [llength $points] points"
}

# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $ir_volts }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

set report [open $::env(REPORT) w]
puts $report "Engine IR drop with each tile's power drawn evenly at its supply landings"
puts $report "layout $layout, tiles [format %.2f [expr {$ir_tile_watts * 1000}]] mW each (scale $ir_tile_scale), supply $ir_volts V, limit $ir_limit_pct%"
puts $report ""
puts $report [format "%-10s %-4s %9s %8s %9s %8s %s" tile net landings worst_mV worst_% mean_mV verdict]
set failed 0
foreach net_name {VDD VSS} {
    set file $out/$net_name.voltage.csv
    file delete $file
    analyze_power_grid -net $net_name -voltage_file $file -vsrc $out/$net_name.sources
    if {![file exists $file]} { error "ir tiles: missing $file" }

    set worst [dict create]
    set total [dict create]
    set count [dict create]
    set other_worst 0.0
    set other_name ""
    set in [open $file]
    gets $in header
    while {[gets $in line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} { error "ir tiles: unparsed line in $file: $line" }
        lassign $fields inst terminal layer x y volts
        set drop [expr {$net_name eq "VDD" ? $ir_volts - $volts : $volts}]
        if {[regexp {^ir_load_[a-z]+_(u_tile_[0-9]+)_[0-9]+$} $inst -> tile]} {
            if {![dict exists $worst $tile] || $drop > [dict get $worst $tile]} { dict set worst $tile $drop }
            dict incr count $tile
            dict set total $tile [expr {([dict exists $total $tile] ? [dict get $total $tile] : 0.0) + $drop}]
        } elseif {![string match u_tile_* $inst] && $drop > $other_worst} {
            set other_worst $drop
            set other_name $inst
        }
    }
    close $in
    foreach tile $tiles {
        set tile_name [$tile getName]
        set expected [llength [dict get $loads $net_name $tile_name]]
        if {![dict exists $count $tile_name] || [dict get $count $tile_name] != $expected} {
            error "ir tiles: missing landing voltages of $tile_name on $net_name"
        }
        set drop [dict get $worst $tile_name]
        set pct [expr {100.0 * $drop / $ir_volts}]
        set verdict [expr {$pct <= $ir_limit_pct ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} { incr failed }
        puts $report [format "%-10s %-4s %9d %8.2f %9.2f %8.2f %s" $tile_name $net_name $expected \
            [expr {$drop * 1000}] $pct [expr {1000 * [dict get $total $tile_name] / $expected}] $verdict]
    }
    set pct [expr {100.0 * $other_worst / $ir_volts}]
    set verdict [expr {$pct <= $ir_limit_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failed }
    puts $report [format "%-10s %-4s %9s %8.2f %9.2f %8s %s (%s)" other $net_name - \
        [expr {$other_worst * 1000}] $pct - $verdict $other_name]
    flush $report
}
puts $report ""
puts $report [expr {$failed == 0 ? "ir tiles: PASS" : "ir tiles: FAIL, $failed rows over the limit"}]
close $report
if {$failed} { exit 1 }
