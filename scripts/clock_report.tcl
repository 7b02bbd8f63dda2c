# ==============================================================================
# clock_report.tcl : clock arrival, skew and port registers by level
# ==============================================================================

set_thread_count 4

set scope       $::env(LEVEL)
set report      $::env(REPORT)
set scenes      {SS FF}
set tiles       {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
set port_window 30.0

# A parasitics path may name its corner with the word CORNER
proc corner_path {pattern corner} {
    return [string map [list CORNER $corner] $pattern]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# The engine alone times each tile by its Liberty view. Flat, the tiles link
# to their netlist and carry its parasitics.
switch $scope {
    tile {
        set top        mme_tile
        set netlists   [list "tile netlist" $::env(TILE_NETLIST)]
        set parasitics [list {} $::env(TILE_SPEF)]
        set levels     {tile}
    }
    engine {
        set top        mme_engine
        set netlists   [list "engine netlist" $::env(ENGINE_NETLIST)]
        set parasitics [list {} $::env(ENGINE_SPEF)]
        set levels     {engine}
    }
    flat {
        set top        mme_engine
        set netlists   [list "tile netlist" $::env(TILE_NETLIST) "engine netlist" $::env(ENGINE_NETLIST)]
        set parasitics [list {} $::env(ENGINE_SPEF)]
        foreach tile $tiles {
            lappend parasitics $tile $::env(TILE_SPEF)
        }
        set levels     {tile engine}
    }
    default {
        puts "clock report: FAIL: level $scope is none of tile, engine, flat"
        exit 1
    }
}
set mode_sdc constraints/[expr {$scope eq "tile" ? "tile" : "engine"}]_func.sdc

set inputs [concat $netlists [list "func constraints" $mode_sdc]]
foreach corner $scenes {
    foreach {path pattern} $parasitics {
        lappend inputs "parasitics of [expr {$path eq "" ? $top : $path}] at $corner" [corner_path $pattern $corner]
    }
}
set missing 0
foreach {name path} $inputs {
    if {![file exists $path]} {
        puts "clock report: missing input, $name: $path"
        incr missing
    }
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
set lefs {}
set libraries(SS) {}
set libraries(FF) {}
foreach settings $levels {
    source flow/$settings/settings.tcl
    lappend lefs $tech_lef {*}$cell_lefs {*}$macro_lefs
    lappend libraries(SS) {*}$slow_liberty
    lappend libraries(FF) {*}$fast_liberty
}
if {$scope eq "flat"} {
    set lefs [lsearch -all -inline -not $lefs */mme_tile.lef]
    foreach corner $scenes {
        set libraries($corner) [lsearch -all -inline -not $libraries($corner) */mme_tile_*.lib]
    }
}
foreach corner $scenes {
    set libraries($corner) [lsort -unique $libraries($corner)]
    foreach library $libraries($corner) {
        if {![file exists $library]} {
            puts "clock report: missing input, $corner library: $library"
            incr missing
        }
    }
}
if {$missing > 0} {
    set sink [open $report w]
    puts $sink "clock report: $scope, FAIL: $missing inputs missing"
    close $sink
    puts "clock report: FAIL: $missing inputs missing"
    exit 1
}

set lefs [lsort -unique $lefs]
read_lef [lsearch -inline $lefs *_tech_*]
foreach lef [lsearch -all -inline -not $lefs *_tech_*] {
    read_lef $lef
}
define_corners {*}$scenes
foreach corner $scenes {
    foreach library $libraries($corner) {
        read_liberty -corner $corner $library
    }
}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------
foreach {name path} $netlists {
    read_verilog $path
}
if {$scope eq "flat"} {
    link_design -hier $top
} else {
    link_design $top
}

foreach corner $scenes {
    foreach {path pattern} $parasitics {
        if {$path eq ""} {
            read_spef -corner $corner [corner_path $pattern $corner]
        } else {
            read_spef -corner $corner -path $path [corner_path $pattern $corner]
        }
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

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
# The arrival of a rising edge at a pin, midway between early and late, as
# sign-off and the port budgets take it. Returns early, late and midway.
proc rise_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [list $early $late [expr {($early + $late) / 2.0}]]
}

# Count, min, max, mean and skew of a list of arrivals
proc spread {values} {
    if {[llength $values] == 0} {
        return {0 0 0 0 0}
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] $low $high $mean [expr {$high - $low}]]
}

# Clock tree delay of a hardened tile from its view, at a clock pin slew.
# The view's table is read here because the timer applies it only in its
# latency reports, never at a pin. It is added without derate, as those
# reports add it.
proc view_tree_delay {library side slew} {
    set source [open $library]
    set text [read $source]
    close $source
    set pin [string first "pin(\"clk\")" $text]
    set at  [string first "timing_type : ${side}_clock_tree_path;" $text $pin]
    if {$pin < 0 || $at < 0} {
        error "no $side clock tree path on clk in $library"
    }
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    set table [string first "lu_table_template($template)" $text]
    regexp -start $table {index_1\("([^"]+)"\)} $text -> index
    set index  [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
# Rising-edge registers of each clock. Macros and clock gates are no sinks of
# the tree. In the flat design the tile registers stand beside the spine's.
set clocks [lmap clock [all_clocks] {get_name $clock}]
set gate_cells {}
foreach clock $clocks {
    set sinks($clock) {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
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
            lappend sinks($clock) $pin
        }
    }
}

# Port registers take a port's data in, or drive a port, through no other
# register. Scan, reset and clock ports have no budget against the mean.
if {$scope eq "tile"} {
    set port_groups(clk) {load_* bcast_* result_* rst_n}
} else {
    set port_groups(clk)     {route_* gather_* act_* weight_* result_*}
    set port_groups(apb_clk) {apb_sel apb_enable apb_write apb_addr* apb_wdata* apb_rdata* apb_ready apb_slverr}
}
foreach clock $clocks {
    set port_cells($clock) {}
    if {![info exists port_groups($clock)]} {
        continue
    }
    set ports [get_ports $port_groups($clock)]
    set inputs  [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    set ends {}
    if {[llength $inputs] > 0} {
        lappend ends {*}[get_fanout -from $inputs -endpoints_only -flat]
    }
    if {[llength $outputs] > 0} {
        lappend ends {*}[get_fanin -to $outputs -startpoints_only -flat]
    }
    foreach pin $ends {
        if {![sta::Pin_is_top_level_port $pin]} {
            dict set port_cells($clock) [get_full_name [$pin instance]] 1
        }
    }
}

# ------------------------------------------------------------------------------
# Measure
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

proc group_line {scene clock name values} {
    lassign [spread $values] count low high mean skew
    note [format "%-3s %-7s %-24s %6d  min %7.1f  max %7.1f  mean %7.1f  skew %6.1f ps" \
        $scene $clock $name $count $low $high $mean $skew]
    return $mean
}

set ok [expr {[llength $unannotated] == 0}]
judge $ok [format "loaded drivers without parasitics: %d %s" [llength $unannotated] [lrange $unannotated 0 4]]

foreach scene $scenes {
    foreach clock $clocks {
        # Sinks by group
        set arrivals {}
        set groups {}
        set unclocked {}
        set all {}
        set spine {}
        foreach pin $sinks($clock) {
            set name [get_full_name $pin]
            set arrival [rise_arrival $pin $clock $scene]
            if {[llength $arrival] == 0} {
                lappend unclocked $name
                continue
            }
            set time [lindex $arrival 2]
            dict set arrivals $name $time
            lappend all $time
            set tile [lindex [split $name /] 0]
            if {$scope eq "flat" && $tile in $tiles} {
                dict lappend groups $tile $time
            } else {
                lappend spine $time
            }
        }
        judge [expr {[llength $all] > 0 && [llength $unclocked] == 0}] \
            [format "%-3s %-7s registers without a %s arrival: %d of %d %s" $scene $clock $clock \
                [llength $unclocked] [llength $sinks($clock)] [lrange $unclocked 0 2]]

        set own [expr {$scope eq "tile" ? "tile registers" : "spine registers"}]
        set spine_mean [group_line $scene $clock $own $spine]
        set mean $spine_mean

        # Tiles flat, each and together
        if {$scope eq "flat" && [dict size $groups] > 0} {
            set tile_times {}
            foreach tile $tiles {
                if {[dict exists $groups $tile]} {
                    group_line $scene $clock "$tile registers" [dict get $groups $tile]
                    lappend tile_times {*}[dict get $groups $tile]
                }
            }
            group_line $scene $clock "tile registers" $tile_times
            set mean [group_line $scene $clock "all registers" $all]
        }

        # Tile clock pins, as the engine times them by the tile views
        if {$scope eq "engine" && $clock eq "clk"} {
            set view [dict get {SS slow FF fast} $scene]
            set library [lsearch -inline $libraries($scene) */mme_tile_$view.lib]
            foreach object [sta::scenes] {
                if {[$object name] eq $scene} {
                    set scene_object $object
                }
            }
            set at_pins {}
            set at_registers {}
            set missing_pins {}
            foreach tile $tiles {
                set pin [get_pins -quiet $tile/clk]
                set arrival [expr {[llength $pin] ? [rise_arrival $pin $clock $scene] : {}}]
                if {[llength $arrival] == 0} {
                    lappend missing_pins $tile
                    continue
                }
                lassign $arrival early late middle
                set vertex [lindex [$pin vertices] 0]
                set slow_slew  [$vertex slew_scenes_string rise [list $scene_object] max 0 4]
                set quick_slew [$vertex slew_scenes_string rise [list $scene_object] min 0 4]
                set inside_early [view_tree_delay $library min $quick_slew]
                set inside_late  [view_tree_delay $library max $slow_slew]
                lappend at_pins $middle
                lappend at_registers [expr {($early + $inside_early + $late + $inside_late) / 2.0}]
            }
            judge [expr {[llength $missing_pins] == 0}] \
                [format "%-3s %-7s tile clock pins without an arrival: %d %s" $scene $clock \
                    [llength $missing_pins] $missing_pins]
            group_line $scene $clock "tile clock pins" $at_pins
            group_line $scene $clock "tile pins with view tree" $at_registers
        }

        # Port registers against the mean
        set apart {}
        foreach pin $sinks($clock) {
            set name [get_full_name $pin]
            if {[dict exists $port_cells($clock) [get_full_name [$pin instance]]] && [dict exists $arrivals $name]} {
                lappend apart [list [expr {abs([dict get $arrivals $name] - $mean)}] $name [dict get $arrivals $name]]
            }
        }
        if {[info exists port_groups($clock)]} {
            if {[llength $apart] == 0} {
                judge 0 [format "%-3s %-7s no port registers found" $scene $clock]
                continue
            }
            set apart [lsort -real -decreasing -index 0 $apart]
            lassign [lindex $apart 0] off name time
            set over 0
            set times {}
            foreach row $apart {
                incr over [expr {[lindex $row 0] > $port_window}]
                lappend times [lindex $row 2]
            }
            group_line $scene $clock "port registers" $times
            judge [expr {$off <= $port_window}] \
                [format "%-3s %-7s port registers within %.0f ps of the mean %.1f ps: worst %.1f ps, %d of %d over, %s" \
                    $scene $clock $port_window $mean $off $over [llength $apart] $name]
            if {$scope eq "flat"} {
                set own_off [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $spine_mean)}}]]
                note [format "%-3s %-7s port registers against the spine mean %.1f ps: worst %.1f ps" \
                    $scene $clock $spine_mean $own_off]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set sink [open $report w]
puts $sink "clock report: $scope, func, [join [lmap {name path} $netlists {set path}] { with }]"
foreach line $lines {
    puts $sink $line
    puts $line
}
puts $sink [expr {$failures == 0 ? "PASS" : "FAIL: $failures checks"}]
close $sink

if {$failures > 0} {
    puts "clock report: FAIL: $failures checks"
    exit 1
}
puts "clock report: PASS"
