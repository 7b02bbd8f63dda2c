# ==============================================================================
# flat_timing.tcl : engine and tiles timed flat in one mode
# ==============================================================================

set_thread_count 4

set mode    $::env(MODE)
set report  $::env(REPORT)
set scenes  {SS FF}
set tiles   {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}

# A parasitics path may name its corner with the word CORNER
proc corner_path {pattern corner} {
    return [string map [list CORNER $corner] $pattern]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set engine_netlist $::env(ENGINE_NETLIST)
set tile_netlist   $::env(TILE_NETLIST)
set mode_sdc       constraints/engine_$mode.sdc

set inputs [list "engine netlist" $engine_netlist "tile netlist" $tile_netlist "$mode constraints" $mode_sdc]
foreach corner $scenes {
    lappend inputs "engine parasitics at $corner" [corner_path $::env(ENGINE_SPEF) $corner]
    lappend inputs "tile parasitics at $corner" [corner_path $::env(TILE_SPEF) $corner]
}
set missing 0
foreach {name path} $inputs {
    if {![file exists $path]} {
        puts "flat timing: missing input, $name: $path"
        incr missing
    }
}
if {$missing > 0} {
    set sink [open $report w]
    puts $sink "flat timing: $mode, FAIL: $missing inputs missing"
    close $sink
    puts "flat timing: FAIL: $missing inputs missing"
    exit 1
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
}
set lefs [lsearch -all -inline -not [lsort -unique $lefs] */mme_tile.lef]
set tech [lsearch -inline $lefs *_tech_*]
read_lef $tech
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

# A driver that the parasitics miss is timed as if its wire were ideal.
# Only unloaded outputs (an adder's spare carry, say) may be left out.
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

# The SRAMs have a typical view only, and each level's constraints derate the
# SRAMs that it holds. The engine's name only its own, so the tile's derates
# are applied here too, and every SRAM of either level must get an early and
# a late one.
set tile_sdc [expr {[info exists ::env(TILE_SDC)] ? $::env(TILE_SDC) : "constraints/tile_$mode.sdc"}]
array unset derates
foreach path [list $mode_sdc $tile_sdc] {
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_timing_derate\s+-(early|late)\s.*\[get_lib_cells\s+\*/([A-Za-z0-9_]+)\]} $line -> edge master]} {
            eval $line
            set derates($master,$edge) $path
        }
    }
    close $file
}
set sram_masters {}
foreach level {tile engine} {
    source flow/$level/settings.tcl
    lappend sram_masters {*}[lsearch -all -inline $macro_masters fakeram*]
}
set underated {}
foreach master [lsort -unique $sram_masters] {
    foreach edge {early late} {
        if {![info exists derates($master,$edge)]} {
            lappend underated "$master $edge"
        }
    }
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
set failures 0
set lines {}
set ok [expr {[llength $unannotated] == 0}]
if {!$ok} {
    incr failures
}
lappend lines [format "%-4s  %-6s loaded drivers without parasitics: %d %s" \
    [expr {$ok ? "pass" : "FAIL"}] $mode [llength $unannotated] [lrange $unannotated 0 4]]
set ok [expr {[llength $underated] == 0}]
if {!$ok} {
    incr failures
}
lappend lines [format "%-4s  %-6s SRAM derates of both levels: %d of %d masters, missing: %s" \
    [expr {$ok ? "pass" : "FAIL"}] $mode [expr {[llength [lsort -unique $sram_masters]] - [llength [lsort -unique [lmap item $underated {lindex $item 0}]]]}] \
    [llength [lsort -unique $sram_masters]] [expr {$ok ? "none" : [join $underated ", "]}]]
foreach corner $scenes {
    foreach {check kind} {setup max hold min} {
        set worst [worst_slack -$kind -scene $corner]
        set total [total_negative_slack -$kind -scene $corner]
        set ok [expr {$worst >= 0}]
        if {!$ok} {
            incr failures
        }
        lappend lines [format "%-4s  %-6s %-3s %-6s worst %8.1f ps  total %10.1f ps" \
            [expr {$ok ? "pass" : "FAIL"}] $mode $corner $check $worst $total]
    }
}

set sink [open $report w]
puts $sink "flat timing: $mode, $engine_netlist with $tile_netlist in [llength $tiles] tiles"
foreach line $lines {
    puts $sink $line
    puts $line
}
puts $sink [expr {$failures == 0 ? "PASS" : "FAIL: $failures checks"}]
close $sink

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
set paths [file rootname $report].paths
file delete $paths
foreach corner $scenes {
    report_checks -path_delay max -scene $corner -group_path_count 3 -fields {slew cap} -digits 1 >> $paths
    report_checks -path_delay min -scene $corner -group_path_count 3 -fields {slew cap} -digits 1 >> $paths
}

if {$failures > 0} {
    puts "flat timing: FAIL: $failures checks"
    exit 1
}
puts "flat timing: PASS"
