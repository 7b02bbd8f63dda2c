# ==============================================================================
# check_timing_model.tcl : port timing of the layout or its model
# ==============================================================================

set_thread_count 4

set side   $::env(SIDE)
set corner $::env(CORNER)
set out    $::env(OUT)
set level  [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "engine"}]
file mkdir $out

source flow/$level/settings.tcl

proc fail {message} {
    puts "timing model: $message"
    exit 1
}

proc require {inputs} {
    set missing 0
    foreach {name path} $inputs {
        if {![file exists $path]} {
            puts "timing model: missing input, $name: $path"
            incr missing
        }
    }
    if {$missing > 0} {
        fail "inputs missing: $missing"
    }
}

# ------------------------------------------------------------------------------
# Port timing
# ------------------------------------------------------------------------------
# Both sides are timed alike: clocks propagated from their ports, zero port
# delays against one clock at a time and no path between clocks. The clock
# uncertainty is left out, because the model's checks leave it to the level
# that instantiates the model.
proc time_ports {ports file} {
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {[llength $clocks] == 0} {
        fail "no clock in the constraints"
    }
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    if {[llength $clocks] > 1} {
        set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group [get_clocks $clock]}]]
    }

    set data_inputs [all_inputs -no_clocks]
    array unset data
    foreach port $data_inputs {
        set data([get_name $port]) 1
    }
    set clock_ports {}
    foreach port [all_inputs] {
        if {![info exists data([get_name $port])]} {
            lappend clock_ports [get_name $port]
        }
    }

    set rows {}
    foreach port $clock_ports {
        lappend rows [list $port clock - - - - - -]
    }
    foreach clock $clocks {
        set_input_delay 0 -clock $clock $data_inputs
        set_output_delay 0 -clock $clock [all_outputs]
        set period [get_property [get_clocks $clock] period]
        foreach name $ports {
            if {$name in $clock_ports} {
                continue
            }
            set port [get_ports $name]
            set row [list $name [get_property $port direction] $clock $period]
            foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
                lappend row [get_property $port $property]
            }
            lappend rows $row
        }
    }

    # Written whole at the end, so that the file stands for a finished run
    set sink [open $file.part w]
    puts $sink [join {port direction clock period max_rise max_fall min_rise min_fall} \t]
    foreach row $rows {
        puts $sink [join $row \t]
    }
    close $sink
    file rename -force $file.part $file
    puts "timing model: [llength $rows] rows in $file"
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
if {$side eq "layout"} {
    set check_build $::env(CHECK_BUILD)
    set netlist     $::env(NETLIST)
    set parasitics  $::env(SPEF)
    set view_sdc    $::env(VIEW_SDC)

    # Inputs
    set libraries [lmap library [set ${corner}_liberty] {regsub {^build/} $library "$check_build/"}]
    set inputs [list netlist $netlist "parasitics at $corner" $parasitics "view constraints" $view_sdc]
    foreach library $libraries {
        lappend inputs "library at $corner" $library
    }
    require $inputs

    # Parasitics of the corner's own beside the layout mean that the view was
    # written from them, so a check on any other file would miss its changes.
    set own [file join [file dirname $view_sdc] view_$corner.spef]
    if {[file exists $own] && [file normalize $own] ne [file normalize $parasitics]} {
        fail "the view's parasitics $own exist, but $parasitics was given"
    }

    # Design
    foreach library $libraries {
        read_liberty $library
    }
    read_verilog $netlist
    link_design $design
    read_spef $parasitics

    # A Liberty model holds no path delay bound or multicycle path, and has
    # such paths (the resets, the clock crossings) as plain checks against
    # their clocks. The layout is timed without them too. False paths stay.
    set source [open $view_sdc]
    set text [string map [list "\\\n" " "] [read $source]]
    close $source
    set sink [open $out/view_check.sdc w]
    foreach line [split $text \n] {
        if {[regexp {^\s*(set_max_delay|set_min_delay|set_multicycle_path)\s} $line]} {
            puts "timing model: left out: [string trim $line]"
            continue
        }
        puts $sink $line
    }
    close $sink

    # Every port delay is replaced, so the budgets' reference register is not
    # looked for. A delay with a reference pin could not be replaced.
    set ::clock_tree_built 0
    read_sdc $out/view_check.sdc

    # Clocks, port loads and slews and the design's derates go to the model.
    # Its delay arcs are not derated but take the derates of the level that
    # instantiates it, as the tile's views do in the engine.
    write_sdc -digits 6 $out/view_written.sdc
    set source [open $out/view_written.sdc]
    set text [string map [list "\\\n" " "] [read $source]]
    close $source
    set sink [open $out/conditions.sdc w]
    foreach line [split $text \n] {
        set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
        if {$command ni {create_clock set_load set_input_transition set_driving_cell set_timing_derate}} {
            continue
        }
        if {[regexp {get_(lib_cells|cells|pins|nets)} $line]} {
            continue
        }
        puts $sink $line
    }
    close $sink

    time_ports [lsort [lmap port [get_ports *] {get_name $port}]] $out/layout.tsv
    exit 0
}

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------
if {$side eq "model"} {
    set model      $::env(MODEL)
    set conditions $out/conditions.sdc
    require [list "timing model at $corner" $model "port conditions" $conditions]

    read_liberty $model
    set pins [get_lib_pins -quiet $design/*]
    if {[llength $pins] == 0} {
        fail "$model holds no cell $design"
    }

    # Wrapper with a port for each model pin
    set scalars {}
    array unset bits
    array unset directions
    foreach pin $pins {
        set name [get_name $pin]
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus index]} {
            lappend bits($bus) $index
            set directions($bus) [get_property $pin direction]
        } else {
            lappend scalars $name
            set directions($name) [get_property $pin direction]
        }
    }
    set names {}
    set declarations {}
    foreach name [lsort $scalars] {
        lappend names $name
        lappend declarations "  $directions($name) $name;"
    }
    foreach bus [lsort [array names bits]] {
        set indices [lsort -integer $bits($bus)]
        lappend names $bus
        lappend declarations "  $directions($bus) \[[lindex $indices end]:[lindex $indices 0]\] $bus;"
    }
    set wrapper ${design}_model_check
    set sink [open $out/wrapper.v w]
    puts $sink "module $wrapper ([join $names {, }]);"
    puts $sink [join $declarations \n]
    puts $sink "  $design model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $sink "endmodule"
    close $sink

    read_verilog $out/wrapper.v
    link_design $wrapper
    read_sdc $conditions

    time_ports [lsort [lmap pin $pins {get_name $pin}]] $out/model.tsv
    exit 0
}

fail "SIDE must be layout or model, not $side"
