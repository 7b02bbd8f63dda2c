# ==============================================================================
# slvt_share.tcl : SLVT share of cells at each level
# ==============================================================================

set limit  0.32
set report $::env(REPORT)

# Counts the kit cells of a flat netlist by threshold flavour, and the tile
# instances. Taps, fillers and decaps have no signal pin and are left out.
proc count_cells {level path} {
    if {![file exists $path]} {
        puts "slvt share: FAIL: $level netlist $path is missing"
        exit 1
    }
    set source [open $path]
    set cells 0
    set slvt  0
    set tiles 0
    set modules 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*module\s} $line]} {
            incr modules
        } elseif {[regexp {^\s*mme_tile\s} $line]} {
            incr tiles
        } elseif {[regexp {^\s*([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\s} $line -> function flavour]} {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} $function]} {
                continue
            }
            incr cells
            if {$flavour eq "SL"} {
                incr slvt
            }
        }
    }
    close $source
    if {$modules != 1 || $cells == 0} {
        puts "slvt share: FAIL: $path holds $modules modules and $cells cells, one flat module expected"
        exit 1
    }
    return [list $cells $slvt $tiles]
}

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
set tile_netlist   $::env(TILE_NETLIST)
set engine_netlist $::env(ENGINE_NETLIST)
lassign [count_cells tile $tile_netlist] tile_cells tile_slvt
lassign [count_cells engine $engine_netlist] spine_cells spine_slvt tiles

if {$tiles != 8} {
    puts "slvt share: FAIL: the engine holds $tiles tiles, 8 expected"
    exit 1
}
set whole_cells [expr {$spine_cells + $tiles * $tile_cells}]
set whole_slvt  [expr {$spine_slvt + $tiles * $tile_slvt}]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set failures 0
set lines [list [format "%-4s  %-22s %9s %9s %8s" "" level cells SLVT share]]
foreach {name cells slvt} [list tile $tile_cells $tile_slvt \
                               "engine spine" $spine_cells $spine_slvt \
                               "engine with 8 tiles" $whole_cells $whole_slvt] {
    set share [expr {double($slvt) / $cells}]
    set ok [expr {$share <= $limit}]
    if {!$ok} {
        incr failures
    }
    lappend lines [format "%-4s  %-22s %9d %9d %7.2f%%" [expr {$ok ? "pass" : "FAIL"}] $name $cells $slvt [expr {100 * $share}]]
}

set sink [open $report w]
puts $sink "slvt share: tile $tile_netlist, engine $engine_netlist, limit [expr {round(100 * $limit)}]%"
foreach line $lines {
    puts $sink $line
    puts $line
}
puts $sink [expr {$failures == 0 ? "PASS" : "FAIL: $failures levels"}]
close $sink
if {$failures > 0} {
    puts "slvt share: FAIL: $failures levels over [expr {round(100 * $limit)}]%"
    exit 1
}
puts "slvt share: PASS"
