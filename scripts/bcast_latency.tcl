# ==============================================================================
# bcast_latency.tcl : broadcast register stages from bank to lanes
# ==============================================================================

set_thread_count 4

set report      $::env(REPORT)
set expected    $::env(STAGES)
set tiles       {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
set bank_master fakeram7_256x256
set bank_count  16
set operands    {^(u_tile_[0-9]+)/lanes\[[0-9]+\]\.u_lane\.operand\[[0-9]+\]}
set lane_bits   256
set max_stages  12

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set engine_netlist $::env(ENGINE_NETLIST)
set tile_netlist   $::env(TILE_NETLIST)

set missing 0
foreach {name path} [list "engine netlist" $engine_netlist "tile netlist" $tile_netlist] {
    if {![file exists $path]} {
        puts "broadcast latency: missing input, $name: $path"
        incr missing
    }
}
if {$missing > 0} {
    set sink [open $report w]
    puts $sink "broadcast latency: FAIL: $missing inputs missing"
    close $sink
    puts "broadcast latency: FAIL: $missing inputs missing"
    exit 1
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# One corner is enough, since only the arcs of the cells are walked. The
# tile's own views stay out, so that mme_tile links to its netlist.
set libraries {}
foreach level {tile engine} {
    source flow/$level/settings.tcl
    lappend libraries {*}$slow_liberty
}
foreach library [lsearch -all -inline -not [lsort -unique $libraries] */mme_tile_*.lib] {
    read_liberty $library
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
read_verilog $tile_netlist
read_verilog $engine_netlist
link_design -hier mme_engine

# A cell that links to no library is an empty box, which no path crosses.
# Only fill and tap cells may be one.
set boxes {}
set cells [sta::leaf_instance_iterator]
while {[$cells has_next]} {
    set cell [$cells next]
    if {[$cell liberty_cell] eq "NULL"} {
        set master [get_property $cell ref_name]
        if {![regexp {^(FILLER|TAPCELL)} $master]} {
            dict incr boxes $master
        }
    }
}
$cells finish

# The walk follows the functional mode. With scan_en low the scan inputs of
# the flops carry nothing, so a chain never counts as a stage.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Stage walk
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

# Registers are told by their clock pin
proc register_of {pin} {
    set cell [$pin instance]
    foreach other [get_pins -of_objects $cell] {
        if {[get_property $other is_register_clock]} {
            return $cell
        }
    }
    return {}
}

judge [expr {[dict size $boxes] == 0}] [format "cells without a library: %d %s" [dict size $boxes] [dict keys $boxes]]

set banks [get_cells -filter "ref_name == $bank_master"]
judge [expr {[llength $banks] == $bank_count}] \
    [format "activation bank macros (%s): %d of %d" $bank_master [llength $banks] $bank_count]
set frontier [get_pins -of_objects $banks -filter "direction == output"]
note [format "bank read data pins: %d" [llength $frontier]]

# Every register gets the stage counts at which a path reaches it. A lane
# operand register ends its paths. Anything else that a path reaches, other
# than a register's data input, is a path that the walk cannot follow.
set depths {}
set lost {}
set stage 0
while {[llength $frontier] > 0 && $stage < $max_stages} {
    incr stage
    set next {}
    set groups {}
    foreach pin [get_fanout -from $frontier -endpoints_only -flat] {
        set name [get_full_name $pin]
        # The last flop of a chain also drives its scan_out port
        if {[sta::Pin_is_top_level_port $pin]} {
            if {![string match {scan_out\[*\]} $name]} {
                lappend lost "$name (port)"
            }
            continue
        }
        set cell [register_of $pin]
        if {$cell eq "" || [get_property $pin is_register_clock] || [get_property $pin direction] ne "input"} {
            lappend lost "$name ([get_property [$pin instance] ref_name])"
            continue
        }
        # The timer keeps the checks of a scan input with scan_en low. A chain
        # link is skipped here, but only where the flop's scan enable is 0.
        if {[get_property $pin lib_pin_name] eq "SI"} {
            set enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
            if {[llength $enable] != 1 || [sta::pin_sim_logic_value [lindex $enable 0]] ne "0"} {
                lappend lost "$name (scan input in use)"
            }
            continue
        }
        set register [get_full_name $cell]
        if {[dict exists $depths $register] && $stage in [dict get $depths $register]} {
            continue
        }
        dict lappend depths $register $stage
        dict incr groups [regsub {\[[0-9]+\][^[/]*$} $register {}]
        if {![regexp $operands $register]} {
            lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
    }
    dict for {group count} $groups {
        note [format "stage %2d  %-48s %4d registers" $stage $group $count]
    }
    set frontier $next
}
judge [expr {[llength $lost] == 0}] \
    [format "paths that end elsewhere than at a register: %d %s" [llength $lost] [lrange $lost 0 4]]
judge [expr {[llength $frontier] == 0}] \
    [format "paths still open after %d stages: %d %s" $max_stages [llength $frontier] \
        [lmap pin [lrange $frontier 0 2] {get_full_name $pin}]]

# ------------------------------------------------------------------------------
# Stages by tile
# ------------------------------------------------------------------------------
# Every lane operand register of the netlist must be reached, and only at
# the specified stage.
set found {}
foreach tile $tiles {
    dict set found $tile {}
    foreach cell [get_cells -quiet $tile/*] {
        set name [get_full_name $cell]
        if {[regexp $operands $name]} {
            dict lappend found $tile $name
        }
    }
}

set counts {}
set short 0
foreach tile $tiles {
    set registers [dict get $found $tile]
    set reached 0
    set stages {}
    foreach register $registers {
        if {[dict exists $depths $register]} {
            incr reached
            foreach depth [dict get $depths $register] {
                dict incr stages $depth
            }
        }
    }
    set seen [lsort -integer [dict keys $stages]]
    lappend counts $seen
    set ok [expr {[llength $registers] == $lane_bits && $reached == $lane_bits && $seen eq [list $expected]}]
    incr short [expr {!$ok}]
    judge $ok [format "%-8s lane operand registers %3d of %3d reached, stages %s" \
        $tile $reached [llength $registers] [expr {[llength $seen] ? [join $seen ,] : "none"}]]
}
judge [expr {$short == 0 && [llength [lsort -unique $counts]] == 1 && [lindex $counts 0] eq [list $expected]}] \
    [format "all tiles at %d stages from the bank read data: %d tiles apart" $expected $short]

set sink [open $report w]
puts $sink "broadcast latency: $engine_netlist with $tile_netlist in [llength $tiles] tiles"
foreach line $lines {
    puts $sink $line
    puts $line
}
puts $sink [expr {$failures == 0 ? "PASS" : "FAIL: $failures checks"}]
close $sink

if {$failures > 0} {
    puts "broadcast latency: FAIL: $failures checks"
    exit 1
}
puts "broadcast latency: PASS"
