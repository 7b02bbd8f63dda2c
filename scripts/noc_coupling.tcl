# ==============================================================================
# noc_coupling.tcl : engine timed flat beside dummy NoC wires
# ==============================================================================

set_thread_count 4

set layout       [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "build/engine/6_final.odb"}]
set out          $::env(OUT)
set tile_netlist [expr {[info exists ::env(TILE_NETLIST)] ? $::env(TILE_NETLIST) : "build/tile/final.v"}]
set tile_spef    [expr {[info exists ::env(TILE_SPEF)] ? $::env(TILE_SPEF) : "build/tile/final.spef"}]
set mode_sdc     constraints/engine_func.sdc
set scenes       {SS FF}
set tiles        {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}

# The layout and the flat netlists cannot share one design, so extraction
# and each timing run take a session of their own, started from this one.
set stage [expr {[info exists ::env(NOC_STAGE)] ? $::env(NOC_STAGE) : "check"}]

# A parasitics path may name its corner with the word CORNER
proc corner_path {pattern corner} {
    return [string map [list CORNER $corner] $pattern]
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
if {$stage eq "extract"} {
    source flow/engine/settings.tcl
    source flow/noc_wires.tcl
    set prefix noc_track_

    foreach path [list $layout $rcx_rules] {
        if {![file exists $path]} {
            puts "noc coupling: missing input: $path"
            exit 1
        }
    }
    read_db $layout
    set block [ord::get_db_block]
    write_verilog $out/engine.v

    # Without the NoC wires. The rules hold one model, so one extraction
    # serves both corners.
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $out/engine_raw.spef
    lassign [ground_noc_couplings $out/engine_raw.spef $out/engine_without_SS.spef 1 $prefix] unit without
    file copy -force $out/engine_without_SS.spef $out/engine_without_FF.spef

    # --------------------------------------------------------------------------
    # Dummy NoC wires
    # --------------------------------------------------------------------------
    # One net per reserved track, over the whole height at the least width.
    # Each gets a port at the south edge, without which the extraction leaves
    # the net out and counts its metal as ground, so the couplings to it
    # could not be told apart.
    set layer [[ord::get_db_tech] findLayer $noc_layer]
    set grid  [expr {$layer eq "NULL" ? "NULL" : [$block findTrackGrid $layer]}]
    set tracks [expr {$grid eq "NULL" ? {} : [lsort -integer [$grid getGridX]]}]
    set height [[$block getDieArea] yMax]
    set half   [expr {$layer eq "NULL" ? 0 : [$layer getMinWidth] / 2}]

    # NoC blockages of the floorplan
    set blockages {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box yMin] <= 0 && [$box yMax] >= $height} {
            lappend blockages [list [$box xMin] [$box xMax]]
        }
    }

    set wires 0
    set covered 0
    for {set i 0} {$i < [llength $tracks]} {incr i $noc_track_step} {
        set x [lindex $tracks $i]
        set net [odb::dbNet_create $block $prefix$i]
        $net setSigType SIGNAL
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $half
        $encoder addPoint $x [expr {$height - $half}]
        $encoder end
        set port [odb::dbBTerm_create $net $prefix$i]
        $port setIoType INPUT
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $layer [expr {$x - $half}] 0 [expr {$x + $half}] [expr {2 * $half}]
        $pin setPlacementStatus FIRM
        incr wires
        if {[lsearch -exact $blockages [list [expr {$x - $half}] [expr {$x + $half}]]] >= 0} {
            incr covered
        }
    }
    puts "noc coupling: $wires dummy wires on $noc_layer, $covered on the NoC blockages"

    # Grounded is the NoC held still. Twice the coupling stands for a NoC wire
    # switching against the engine wire (setup) and none for one switching
    # with it (hold), since the timer has no crosstalk delay of its own.
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $out/engine_raw.spef
    foreach {variant factor} {grounded 1 miller2 2 miller0 0} {
        lassign [ground_noc_couplings $out/engine_raw.spef $out/engine_${variant}_SS.spef $factor $prefix] \
            unit nets($variant) extracted
        file copy -force $out/engine_${variant}_SS.spef $out/engine_${variant}_FF.spef
    }
    file delete $out/engine_raw.spef

    # --------------------------------------------------------------------------
    # Added capacitance
    # --------------------------------------------------------------------------
    set coupling 0.0
    set added 0.0
    set touched 0
    set rows {}
    dict for {name values} $nets(grounded) {
        lassign $values total noc_part
        set base [expr {[dict exists $without $name] ? [lindex [dict get $without $name] 0] : 0.0}]
        set coupling [expr {$coupling + $noc_part}]
        set added [expr {$added + $total - $base}]
        if {$noc_part > 0} {
            incr touched
            lappend rows [list $name [expr {$base * $unit}] [expr {($total - $base) * $unit}] \
                [expr {$noc_part * $unit}]]
        }
    }

    set sink [open $out/extraction.txt w]
    puts $sink [list layer $noc_layer]
    puts $sink [list tracks [llength $tracks]]
    puts $sink [list blockages [llength $blockages]]
    puts $sink [list wires $wires]
    puts $sink [list covered $covered]
    puts $sink [list extracted $extracted]
    puts $sink [list nets $touched]
    puts $sink [list coupling [expr {$coupling * $unit}]]
    puts $sink [list added [expr {$added * $unit}]]
    foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 9] {
        puts $sink [list net {*}$row]
    }
    close $sink
    exit 0
}

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
if {$stage eq "time"} {
    set variant $::env(NOC_VARIANT)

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

    # Netlists and parasitics
    read_verilog $tile_netlist
    read_verilog $out/engine.v
    link_design -hier mme_engine

    foreach corner $scenes {
        read_spef -corner $corner $out/engine_${variant}_$corner.spef
        foreach tile $tiles {
            read_spef -corner $corner -path $tile [corner_path $tile_spef $corner]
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

    # The port budgets are measured from the clock arrival with these
    # parasitics, so the constraints come after them, as in the flat check.
    set ::clock_tree_built 1
    read_sdc $mode_sdc
    set_propagated_clock [all_clocks]

    # Result lines
    set sink [open $out/timing_$variant.txt w]
    puts $sink [list unannotated $unannotated]
    foreach corner $scenes {
        foreach kind {max min} {
            puts $sink [list worst $corner $kind [worst_slack -$kind -scene $corner]]
            puts $sink [list total $corner $kind [total_negative_slack -$kind -scene $corner]]
        }
    }

    # Worst setup slack at the driver of each net of the extraction's list
    set channel [open $out/extraction.txt]
    while {[gets $channel line] >= 0} {
        if {[lindex $line 0] ne "net"} {
            continue
        }
        set slack -
        set net [get_nets -quiet [string map {\\ ""} [lindex $line 1]]]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] > 0} {
            set value [get_property [lindex $drivers 0] slack_max]
            if {[string is double -strict $value] && abs($value) < 1e6} {
                set slack [format %.1f $value]
            }
        }
        puts $sink [list net [lindex $line 1] $slack]
    }
    close $channel
    close $sink

    set paths $out/$variant.paths
    file delete $paths
    foreach corner $scenes {
        report_checks -path_delay max -scene $corner -group_path_count 3 -fields {slew cap} -digits 1 >> $paths
        report_checks -path_delay min -scene $corner -group_path_count 3 -fields {slew cap} -digits 1 >> $paths
    }
    exit 0
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set report $::env(REPORT)
file mkdir [file dirname $report]

proc give_up {message} {
    global report
    set sink [open $report w]
    puts $sink "noc coupling: FAIL: $message"
    close $sink
    puts "noc coupling: FAIL: $message"
    exit 1
}

set inputs [list layout $layout "tile netlist" $tile_netlist "func constraints" $mode_sdc]
foreach corner $scenes {
    lappend inputs "tile parasitics at $corner" [corner_path $tile_spef $corner]
}
set missing {}
foreach {name path} $inputs {
    if {![file exists $path] || [file size $path] == 0} {
        puts "noc coupling: missing input, $name: $path"
        lappend missing $path
    }
}
if {[llength $missing] > 0} {
    give_up "[llength $missing] inputs missing: $missing"
}

# The layout's own folder is never written
if {[file normalize $out] eq [file normalize [file dirname $layout]]} {
    give_up "$out holds the layout"
}
file mkdir $out

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
# Runs this script again in the given stage and reads back the lines of its
# result file. A session that fails or leaves no result stops the check.
proc run_stage {stage variant result} {
    global out
    set log $out/${stage}_$variant.log
    file delete $out/$result
    set ::env(NOC_STAGE) $stage
    set ::env(NOC_VARIANT) $variant
    set failed [catch {exec [info nameofexecutable] -exit -no_splash [info script] >& $log}]
    unset ::env(NOC_STAGE) ::env(NOC_VARIANT)
    if {$failed || ![file exists $out/$result]} {
        set channel [open $log]
        set errors [lsearch -all -inline -regexp [split [read $channel] \n] {Error|ERROR|missing}]
        close $channel
        give_up "$stage $variant failed, see $log: [lrange $errors 0 2]"
    }
    set channel [open $out/$result]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    return $lines
}

set variants {without grounded miller2 miller0}
set top_nets {}
foreach line [run_stage extract all extraction.txt] {
    if {[lindex $line 0] eq "net"} {
        lappend top_nets [lrange $line 1 end]
    } else {
        set extraction([lindex $line 0]) [lindex $line 1]
    }
}

foreach variant $variants {
    set net_slack($variant) {}
    foreach line [run_stage time $variant timing_$variant.txt] {
        switch -- [lindex $line 0] {
            unannotated {
                set unannotated($variant) [lindex $line 1]
            }
            worst - total {
                lassign $line key corner kind value
                set ${key}($variant,$corner,$kind) $value
            }
            net {
                lappend net_slack($variant) [lindex $line 2]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set failures 0
set lines {}

proc result {ok detail} {
    global failures lines
    if {!$ok} {
        incr failures
    }
    lappend lines [format "%-4s  %s" [expr {$ok ? "pass" : "FAIL"}] $detail]
}

result [expr {$extraction(wires) > 0}] \
    "dummy wires: $extraction(wires) on $extraction(layer), $extraction(tracks) tracks"
result [expr {$extraction(covered) == $extraction(wires) && $extraction(blockages) == $extraction(wires)}] \
    "on the NoC blockages: $extraction(covered) of $extraction(wires), $extraction(blockages) blockages"
result [expr {$extraction(extracted) == $extraction(wires) && $extraction(coupling) > 0}] \
    [format "extracted: %d NoC nets, %.1f fF coupling to %d engine nets, %.1f fF added grounded" \
        $extraction(extracted) $extraction(coupling) $extraction(nets) $extraction(added)]
foreach variant $variants {
    result [expr {[llength $unannotated($variant)] == 0}] \
        [format "%-8s loaded drivers without parasitics: %d %s" \
            $variant [llength $unannotated($variant)] [lrange $unannotated($variant) 0 4]]
}
lappend lines ""
lappend lines [format "%-4s  %-3s %-6s %9s %9s %9s %9s %9s %9s" \
    "" "" "" without grounded "miller 2" "miller 0" "change" "worst"]
foreach corner $scenes {
    foreach {check kind} {setup max hold min} {
        set values {}
        foreach variant $variants {
            lappend values $worst($variant,$corner,$kind)
        }
        # A corner with no timed path reports an infinite slack
        set least [tcl::mathfunc::min {*}$values]
        set most [tcl::mathfunc::max {*}$values]
        result [expr {$least >= 0 && $most < 1e6}] [format "%-3s %-6s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" \
            $corner $check {*}$values [expr {[lindex $values 1] - [lindex $values 0]}] \
            [expr {$least - [lindex $values 0]}]]
    }
}

set sink [open $report w]
puts $sink "noc coupling: func, $layout with $tile_netlist in [llength $tiles] tiles"
puts $sink "Worst slack in ps with the coupling to the NoC wires grounded, doubled (miller 2) and"
puts $sink "left out (miller 0), and its change from the run without them, grounded and worst"
foreach line $lines {
    puts $sink $line
    puts $line
}
puts $sink ""
puts $sink "Engine nets most loaded by the NoC wires, capacitance in fF, setup slack in ps"
puts $sink [format "%-48s %8s %8s %8s %9s %9s %9s" net without added coupling \
    without grounded "miller 2"]
foreach row $top_nets without_slack $net_slack(without) grounded_slack $net_slack(grounded) \
    miller_slack $net_slack(miller2) {
    lassign $row name base added coupling
    puts $sink [format "%-48s %8.2f %8.2f %8.2f %9s %9s %9s" $name $base $added $coupling \
        $without_slack $grounded_slack $miller_slack]
}
puts $sink [expr {$failures == 0 ? "PASS" : "FAIL: $failures checks"}]
close $sink

if {$failures > 0} {
    puts "noc coupling: FAIL: $failures checks"
    exit 1
}
puts "noc coupling: PASS"
