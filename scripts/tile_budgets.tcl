# ==============================================================================
# tile_budgets.tcl : tile port budgets measured in flat timing
# ==============================================================================

set_thread_count 4

set report  $::env(REPORT)
set layout  $::env(LAYOUT)
set scenes  {SS FF}
set tiles   {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}

# ------------------------------------------------------------------------------
# Orientations
# ------------------------------------------------------------------------------
# The layout and the flat netlists cannot share one design, so the tile
# orientations are read in a session of their own, started from this one.
if {[info exists ::env(BUDGET_STAGE)] && $::env(BUDGET_STAGE) eq "layout"} {
    read_db $layout
    set block [ord::get_db_block]
    foreach tile $tiles {
        set instance [$block findInst $tile]
        if {$instance eq "NULL"} {
            puts "tile orientation: $tile none none"
        } else {
            puts "tile orientation: $tile [[$instance getMaster] getName] [$instance getOrient]"
        }
    }
    exit 0
}

# ------------------------------------------------------------------------------
# Budgets and port groups
# ------------------------------------------------------------------------------
# In ps from the mean clock arrival at the tile's registers
set limit(input)  $::env(INPUT_BUDGET)
set limit(output) $::env(OUTPUT_BUDGET)
set limit(hold)   $::env(HOLD_BUDGET)

# Scan ports are false paths in this mode and scan_en is held by case
# analysis, so they have no budget here. A port in neither list fails.
set groups  {bcast_* input load_* input rst_n input result_* output}
set untimed {clk scan_en scan_in* scan_out*}

# Checks: group direction, scene, early or late side, budget, sense
set checks {
    input  SS late  input  max
    input  FF early hold   min
    output SS late  output max
}

# A parasitics path may name its corner with the word CORNER
proc corner_path {pattern corner} {
    return [string map [list CORNER $corner] $pattern]
}

proc give_up {text} {
    global report
    set sink [open $report w]
    puts $sink "tile budgets: $text"
    puts $sink "FAIL tile budgets"
    close $sink
    puts "tile budgets: $text"
    puts "FAIL tile budgets"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set engine_netlist $::env(ENGINE_NETLIST)
set tile_netlist   $::env(TILE_NETLIST)
set mode_sdc       constraints/engine_func.sdc
set tile_sdc       constraints/tile_func.sdc

set inputs [list "engine netlist" $engine_netlist "tile netlist" $tile_netlist "engine layout" $layout \
    "func constraints" $mode_sdc "tile constraints" $tile_sdc]
foreach corner $scenes {
    lappend inputs "engine parasitics at $corner" [corner_path $::env(ENGINE_SPEF) $corner]
    lappend inputs "tile parasitics at $corner" [corner_path $::env(TILE_SPEF) $corner]
}
set missing {}
foreach {name path} $inputs {
    if {![file exists $path]} {
        puts "tile budgets: missing input, $name: $path"
        lappend missing "$name ($path)"
    }
}
if {[llength $missing] > 0} {
    give_up "[llength $missing] inputs missing: [join $missing {, }]"
}
foreach name {input output hold} {
    if {![string is double -strict $limit($name)]} {
        give_up "the $name budget is no number: '$limit($name)'"
    }
}

set ::env(BUDGET_STAGE) layout
set failed [catch {exec [info nameofexecutable] -exit -no_splash [info script] 2>@1} text]
unset ::env(BUDGET_STAGE)
if {$failed} {
    give_up "the layout session failed: [join [lrange [split $text \n] end-3 end] { / }]"
}
foreach line [split $text \n] {
    if {[regexp {^tile orientation: (\S+) (\S+) (\S+)$} $line -> tile master orient]} {
        set orientation($tile) $orient
        set placed_master($tile) $master
    }
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Cells and SRAMs of both levels. The tile's own views and abstract stay
# out, so that mme_tile links to its netlist.
set lefs {}
set libraries(SS) {}
set libraries(FF) {}
foreach level {tile engine} {
    source flow/$level/settings.tcl
    lappend lefs $tech_lef {*}$cell_lefs {*}$macro_lefs
    lappend libraries(SS) {*}$slow_liberty
    lappend libraries(FF) {*}$fast_liberty
    set srams($level) [lsearch -all -inline $macro_masters fakeram*]
}
set lefs [lsearch -all -inline -not [lsort -unique $lefs] */mme_tile.lef]
read_lef [lsearch -inline $lefs *_tech_*]
foreach lef [lsearch -all -inline -not $lefs *_tech_*] {
    read_lef $lef
}

define_corners {*}$scenes
foreach corner $scenes {
    foreach library [lsearch -all -inline -not [lsort -unique $libraries($corner)] */mme_tile_*.lib] {
        read_liberty -corner $corner $library
    }
}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------
read_verilog $tile_netlist
read_verilog $engine_netlist
link_design -hier mme_engine

foreach corner $scenes {
    read_spef -corner $corner [corner_path $::env(ENGINE_SPEF) $corner]
    foreach tile $tiles {
        read_spef -corner $corner -path $tile [corner_path $::env(TILE_SPEF) $corner]
    }
}

# Only unloaded outputs may lack parasitics, as in the flat timing
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
        lappend unannotated $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
        continue
    }
    set others [get_pins -quiet -of_objects $net -filter "direction != output"]
    set hierarchical [get_pins -quiet -of_objects $net -filter "is_hierarchical == 1"]
    if {[llength $others] > 0 || [llength $hierarchical] > 0} {
        lappend unannotated $name
    }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# The engine's constraints derate only its own SRAMs, so the tile's SRAM
# derates are applied here, as in the flat timing
array unset derates
foreach path [list $mode_sdc $tile_sdc] {
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_timing_derate\s+-(early|late)\s.*\[get_lib_cells\s+\*/([A-Za-z0-9_]+)\]} $line -> edge master]} {
            if {$path eq $tile_sdc} {
                eval $line
            }
            set derates($master,$edge) $path
        }
    }
    close $file
}
set underated {}
foreach master [lsort -unique [concat $srams(tile) $srams(engine)]] {
    foreach edge {early late} {
        if {![info exists derates($master,$edge)]} {
            lappend underated "$master $edge"
        }
    }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
# Earliest and latest data arrival at a pin over both transitions and every
# launching edge of clk, or nothing where no clk path reaches it
proc data_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    set early {}
    set late {}
    foreach line [split $text \n] {
        if {![regexp {^\s*\(clk [\^v]\)\s+(.*)$} $line -> times]} {
            continue
        }
        foreach {transition pair} $times {
            if {[scan $pair %f:%f low high] == 2} {
                lappend early $low
                lappend late $high
            }
        }
    }
    if {[llength $early] == 0} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# A rising clk edge at a register clock pin, midway between early and late
proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [expr {($early + $late) / 2.0}]
}

# Earliest and latest arrival over pins, or nothing if any pin has none
proc side_arrival {pins scene} {
    if {[llength $pins] == 0} {
        return {}
    }
    set early {}
    set late {}
    foreach pin $pins {
        set arrival [data_arrival $pin $scene]
        if {[llength $arrival] == 0} {
            return {}
        }
        lappend early [lindex $arrival 0]
        lappend late [lindex $arrival 1]
    }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# ------------------------------------------------------------------------------
# Tile registers
# ------------------------------------------------------------------------------
# Rising-edge registers of clk in each tile, without macros and clock gates,
# as the clock report counts them
set gate_cells {}
foreach tile $tiles {
    set sinks($tile) {}
}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    set tile [lindex [split [get_full_name $pin] /] 0]
    if {![info exists sinks($tile)]} {
        continue
    }
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
        continue
    }
    set master [get_property $cell ref_name]
    if {![dict exists $gate_cells $master]} {
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        dict set gate_cells $master [expr {1 in [lmap output $outputs {sta::is_clock $output}]}]
    }
    if {![dict get $gate_cells $master]} {
        lappend sinks($tile) $pin
    }
}

foreach scene $scenes {
    foreach tile $tiles {
        set times {}
        foreach pin $sinks($tile) {
            set time [clock_arrival $pin $scene]
            if {$time ne ""} {
                lappend times $time
            }
        }
        set clocked($tile,$scene) [llength $times]
        set mean($tile,$scene) [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / double([llength $times]) : 0.0}]
    }
}

# ------------------------------------------------------------------------------
# Tile pins
# ------------------------------------------------------------------------------
# The timer keeps no arrival of its own at a hierarchical pin, so each pin
# is bounded by the cells on either side of it: the spine's and the tile's
# parts of its net. A late check takes the receivers and an early check the
# driver, so the wire between them never flatters a result.
proc leaf_pins {nets direction} {
    set pins {}
    foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
                lappend pins $pin
            }
        }
    }
    return [lsort -unique $pins]
}

set strays {}
set constants {}
set unloaded {}
set unmeasured {}
set measured {}
foreach tile $tiles {
    foreach hierarchical [get_pins -quiet -of_objects [get_cells -quiet $tile]] {
        set port [string range [get_full_name $hierarchical] [string length $tile/] end]
        set group {}
        foreach {pattern direction} $groups {
            if {[string match $pattern $port]} {
                set group $pattern
                break
            }
        }
        if {$group eq ""} {
            if {[lsearch -exact [lmap pattern $untimed {string match $pattern $port}] 1] < 0} {
                lappend strays $tile/$port
            }
            continue
        }
        if {[get_property $hierarchical direction] ne $direction} {
            lappend strays "$tile/$port ([get_property $hierarchical direction])"
            continue
        }

        set inside  [get_nets -quiet "$tile/$port"]
        set outside [get_nets -quiet -of_objects $hierarchical]
        if {[llength $inside] == 0 || [llength $outside] == 0} {
            lappend unmeasured "$tile/$port (no net)"
            continue
        }
        if {$direction eq "input"} {
            set driver    [leaf_pins $outside output]
            set receivers [leaf_pins $inside input]
        } else {
            set driver    [leaf_pins $inside output]
            set receivers [leaf_pins $outside input]
        }
        if {[llength $driver] == 1 && [sta::pin_sim_logic_value [lindex $driver 0]] in {0 1}} {
            lappend constants $tile/$port
            continue
        }
        # A pin that nothing receives has no path to judge. The scatter reads
        # result_valid of tile 0 only, so that pin of the other tiles is one.
        if {[llength $receivers] == 0} {
            lappend unloaded $tile/$port
            continue
        }

        foreach {kind scene side budget sense} $checks {
            if {$kind ne $direction} {
                continue
            }
            set near [side_arrival $driver $scene]
            set far  [side_arrival $receivers $scene]
            if {[llength $driver] != 1 || [llength $near] == 0 || [llength $far] == 0} {
                lappend unmeasured "$tile/$port $scene"
                continue
            }
            # Judged side first, then the other side of the pin
            if {$side eq "late"} {
                set judged [expr {[lindex $far 1] - $mean($tile,$scene)}]
                set other  [expr {[lindex $near 1] - $mean($tile,$scene)}]
            } else {
                set judged [expr {[lindex $near 0] - $mean($tile,$scene)}]
                set other  [expr {[lindex $far 0] - $mean($tile,$scene)}]
            }
            dict lappend measured [list $tile $group $scene $side] [list $judged $other $port]
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set failures 0
set lines {}

proc judge {ok text} {
    global failures lines
    if {!$ok} {
        incr failures
    }
    lappend lines [format "%-4s  %s" [expr {$ok ? "pass" : "FAIL"}] $text]
}

proc note {text} {
    global lines
    lappend lines [format "%-4s  %s" "" $text]
}

# Worst of a list of {judged other port}, by sense
proc worst {rows sense} {
    set order [expr {$sense eq "max" ? "-decreasing" : "-increasing"}]
    return [lindex [lsort -real $order -index 0 $rows] 0]
}

judge [expr {[llength $unannotated] == 0}] \
    [format "loaded drivers without parasitics: %d %s" [llength $unannotated] [lrange $unannotated 0 4]]
judge [expr {[llength $underated] == 0}] \
    [format "SRAMs of both levels without an early and a late derate: %d %s" [llength $underated] [join $underated {, }]]

set placed {}
foreach tile $tiles {
    if {[info exists orientation($tile)] && $placed_master($tile) eq "mme_tile"} {
        dict lappend placed $orientation($tile) $tile
    }
}
judge [expr {[llength [concat {*}[dict values $placed]]] == [llength $tiles]}] \
    [format "tiles placed in the layout: %d of %d, %s" [llength [concat {*}[dict values $placed]]] [llength $tiles] \
        [join [lmap {orient names} $placed {format "%s %d" $orient [llength $names]}] {, }]]
judge [expr {[llength $strays] == 0}] \
    [format "tile ports outside the groups %s and the untimed %s: %d %s" \
        [join [dict keys $groups] { }] $untimed [llength $strays] [lrange $strays 0 4]]
note [format "constant tile pins, not judged: %d %s" [llength $constants] [lrange $constants 0 4]]
note [format "tile pins that nothing receives, not judged: %d %s" [llength $unloaded] [lrange $unloaded 0 7]]
judge [expr {[llength $unmeasured] == 0}] \
    [format "tile pins without an arrival on both sides: %d %s" [llength $unmeasured] [lrange $unmeasured 0 4]]

foreach scene $scenes {
    foreach tile $tiles {
        set orient [expr {[info exists orientation($tile)] ? $orientation($tile) : "none"}]
        judge [expr {$clocked($tile,$scene) > 0 && $clocked($tile,$scene) == [llength $sinks($tile)]}] \
            [format "%-8s %-4s %s  mean clock arrival %7.1f ps over %d of %d registers" \
                $tile $orient $scene $mean($tile,$scene) $clocked($tile,$scene) [llength $sinks($tile)]]
    }
}

note ""
note "Arrivals in ps from the mean clock arrival at the tile's registers. A late"
note "check is judged at the cells that receive the pin, an early one at the cell"
note "that drives it. The pin lies between that and the other side."
note ""
note [format "%-8s %-4s %-9s %-6s %-3s %-5s %5s  %8s  %8s  %8s  %8s  %s" \
    tile orient group dir corner side pins judged other budget margin "worst pin"]
foreach {kind scene side budget sense} $checks {
    foreach {group direction} $groups {
        if {$direction ne $kind} {
            continue
        }
        foreach tile $tiles {
            set orient [expr {[info exists orientation($tile)] ? $orientation($tile) : "none"}]
            set key [list $tile $group $scene $side]
            if {![dict exists $measured $key]} {
                judge 0 [format "%-8s %-4s %-9s %-6s %-3s %-5s %5d  no pin measured" $tile $orient $group $direction $scene $side 0]
                continue
            }
            set rows [dict get $measured $key]
            lassign [worst $rows $sense] judged other port
            set margin [expr {$sense eq "max" ? $limit($budget) - $judged : $judged - $limit($budget)}]
            judge [expr {$margin >= 0}] [format "%-8s %-4s %-9s %-6s %-3s %-5s %5d  %8.1f  %8.1f  %8.1f  %8.1f  %s" \
                $tile $orient $group $direction $scene $side [llength $rows] $judged $other $limit($budget) $margin $port]
            lappend overall([list $group $scene $side]) [list $judged $other $tile/$port]
            lappend by_orient([list $group $scene $side $orient]) [list $judged $other $tile/$port]
        }
    }
}

note ""
note "Worst over all tiles and by orientation"
note [format "%-9s %-6s %-3s %-5s %-4s  %8s  %8s  %s" group dir corner side tiles judged budget "worst pin"]
foreach {kind scene side budget sense} $checks {
    foreach {group direction} $groups {
        if {$direction ne $kind || ![info exists overall([list $group $scene $side])]} {
            continue
        }
        lassign [worst $overall([list $group $scene $side]) $sense] judged other pin
        note [format "%-9s %-6s %-3s %-5s %-4s  %8.1f  %8.1f  %s" $group $direction $scene $side all $judged $limit($budget) $pin]
        foreach orient [lsort [dict keys $placed]] {
            if {[info exists by_orient([list $group $scene $side $orient])]} {
                lassign [worst $by_orient([list $group $scene $side $orient]) $sense] judged other pin
                note [format "%-9s %-6s %-3s %-5s %-4s  %8.1f  %8.1f  %s" $group $direction $scene $side $orient $judged $limit($budget) $pin]
            }
        }
    }
}

set verdict [expr {$failures == 0 ? "PASS tile budgets" : "FAIL tile budgets"}]
set sink [open $report w]
puts $sink "tile budgets: $engine_netlist with $tile_netlist in [llength $tiles] tiles, orientations from $layout"
puts $sink [format "budgets: inputs by %.1f ps, outputs by %.1f ps, inputs held from %.1f ps" \
    $limit(input) $limit(output) $limit(hold)]
foreach line $lines {
    puts $sink $line
    puts $line
}
if {$failures > 0} {
    puts $sink "$failures checks failed"
}
puts $sink $verdict
close $sink
puts $verdict

if {$failures > 0} {
    exit 1
}
