# ==============================================================================
# abstract.tcl : LEF abstract and timing view of a routed level
# ==============================================================================

source flow/$::env(LEVEL)/settings.tcl
set_thread_count $threads

set corner $::env(CORNER)
foreach lib [set ${corner}_liberty] {
    read_liberty $lib
}
read_db $build/6_final.odb

# The view is written from constraints without set_driving_cell, because the
# timing model would count the clock port's driver into every arc.
set source [open $sdc]
set text [read $source]
close $source
set view_sdc $build/abstract_$corner.sdc
set sink [open $view_sdc w]
foreach line [split $text \n] {
    if {[string match *set_driving_cell* $line]} {
        continue
    }
    # The engine's scan ports keep their arcs, which the chip times in its
    # shift mode
    if {[info exists view_correction] && $view_correction && [string match {set_false_path*scan_*} $line]} {
        continue
    }
    puts $sink $line
}
close $sink

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# At the engine, the NoC stand-ins on the reserved M7 tracks are extracted as
# nets of their own, and their couplings are grounded at this corner's Miller
# factor, the bound that the engine was closed against. The stand-ins are
# gone again before the abstract is written.
if {[info exists noc_layer]} {
    source flow/noc_wires.tcl
    add_noc_wires 1
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build/view_${corner}_noc.spef
    remove_noc_wires
    set miller [dict get $view_noc_miller $corner]
    lassign [ground_noc_couplings $build/view_${corner}_noc.spef $build/view_$corner.spef $miller noc_stand_in_] \
        unit nets dropped
    file delete $build/view_${corner}_noc.spef
    puts "abstract: $corner parasitics with $dropped NoC stand-ins at Miller factor $miller"
    read_spef $build/view_$corner.spef
} else {
    read_spef $build/final.spef
}

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------
# Every layer in use is blocked whole. At the engine the M7 blockage is then
# cut into strips over the engine's own tracks, so every NoC track stays open
# with the spacing that a NoC wire on it needs.
if {$corner eq "slow"} {
    set lef $build/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    if {[info exists noc_layer]} {
        set block  [ord::get_db_block]
        set layer  [[ord::get_db_tech] findLayer $noc_layer]
        set tracks [[$block findTrackGrid $layer] getGridX]
        set width  [ord::dbu_to_microns [$layer getWidth]]
        set clear  [ord::dbu_to_microns [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]]
        set die    [$block getDieArea]
        set right  [ord::dbu_to_microns [$die xMax]]
        set top    [ord::dbu_to_microns [$die yMax]]

        set strips ""
        set left 0.0
        for {set i 0} {$i < [llength $tracks]} {incr i $noc_track_step} {
            set x [ord::dbu_to_microns [lindex $tracks $i]]
            if {$x - $clear - $left >= $width} {
                append strips [format "     RECT  %.3f 0 %.3f %.3f ;\n" $left [expr {$x - $clear}] $top]
            }
            set left [expr {$x + $clear}]
        }
        if {$right - $left >= $width} {
            append strips [format "     RECT  %.3f 0 %.3f %.3f ;\n" $left $right $top]
        }

        set source [open $lef]
        set text [read $source]
        close $source
        set pattern "(\n\\s+LAYER $noc_layer ;\n)(\\s+RECT\[^\n\]*\n)+"
        if {![regsub $pattern $text "\\1$strips" text]} {
            error "abstract: no $noc_layer blockage in $lef"
        }

        # Above the engine's own layers the abstract holds only the supply
        # pins, where the chip's grid lands, and implant layers block nothing.
        set first [string first "\n  OBS\n" $text]
        set last [string first "\n  END" $text [expr {$first + 1}]]
        if {$first < 0 || $last < 0} {
            error "abstract: no obstruction section in $lef"
        }
        set blocks [string range $text $first $last]
        foreach layer [regexp -all -inline {LAYER \S+ ;} $blocks] {
            set name [lindex $layer 1]
            if {$name ni $abstract_obstruction_layers} {
                regsub -all "\n\\s+LAYER $name ;\n(\\s+RECT\[^\n\]*\n)+" $blocks "\n" blocks
            }
        }
        set text [string replace $text $first $last $blocks]

        set sink [open $lef w]
        puts -nonewline $sink $text
        close $sink
        puts "abstract: $noc_layer blocked in [regexp -all {RECT} $strips] strips between NoC tracks"
    }
}

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
# Where the level corrects its views against the layout, the writer's output
# is only the first step.
if {[info exists view_correction] && $view_correction} {
    set view $build/${design}_${corner}_written.lib
} else {
    set view $build/${design}_$corner.lib
}
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# The bound on the NoC coupling heads the engine's view
if {[info exists noc_layer]} {
    set source [open $view]
    set text [read $source]
    close $source
    set sink [open $view w]
    puts $sink "/*"
    puts $sink " * $design at the $corner corner, from its routed layout."
    puts $sink " * NoC coupling: every wire on the reserved $noc_layer tracks (one track in"
    puts $sink " * $noc_track_step from the west edge) is taken at Miller factor $miller on its"
    puts $sink " * coupling to the engine's wires. The chip's NoC wires must switch within"
    puts $sink " * that bound, or be timed together with the engine."
    puts $sink " */"
    puts -nonewline $sink $text
    close $sink
}
