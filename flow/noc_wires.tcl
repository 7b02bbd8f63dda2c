# ==============================================================================
# noc_wires.tcl : stand-in NoC wires on the reserved M7 tracks
# ==============================================================================

# The chip routes its NoC on every third M7 track across the engine, so each
# engine wire on M7 runs beside one. Extraction takes these stand-ins as
# grounded metal, since they have no pins, and the engine's views then carry
# the added load. With ports (the ECO's repair rounds) each stand-in is a net
# of its own in the parasitics, so that its couplings can be scaled by
# scale_noc_couplings. They are removed again before any routing.
proc add_noc_wires {{ports 0}} {
    global noc_layer noc_track_step
    set block  [ord::get_db_block]
    set layer  [[ord::get_db_tech] findLayer $noc_layer]
    set tracks [lsort -integer [[$block findTrackGrid $layer] getGridX]]
    set height [[$block getDieArea] yMax]
    set half   [expr {[$layer getMinWidth] / 2}]
    set count  0
    for {set i 0} {$i < [llength $tracks]} {incr i $noc_track_step} {
        set x [lindex $tracks $i]
        set net [odb::dbNet_create $block noc_stand_in_$i]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $half
        $encoder addPoint $x [expr {$height - $half}]
        $encoder end
        if {$ports} {
            set port [odb::dbBTerm_create $net noc_stand_in_$i]
            $port setIoType INPUT
            set pin [odb::dbBPin_create $port]
            odb::dbBox_create $pin $layer [expr {$x - $half}] 0 [expr {$x + $half}] [expr {2 * $half}]
            $pin setPlacementStatus FIRM
        }
        incr count
    }
    puts "noc wires: $count stand-ins on $noc_layer[expr {$ports ? { with ports} : {}}]"
    return $count
}

proc remove_noc_wires {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[string match noc_stand_in_* [$net getName]]} {
            foreach port [$net getBTerms] {
                odb::dbBTerm_destroy $port
            }
            odb::dbNet_destroy $net
            incr count
        }
    }
    puts "noc wires: $count stand-ins removed"
    return $count
}

# Couplings in a parasitics file to a net whose name starts with the prefix
# become ground capacitance on the engine node, scaled by the factor, and
# those nets and their ports are dropped. A factor of 2 stands for a NoC wire
# switching against the engine wire and 0 for one switching with it, since
# the timer has no crosstalk delay of its own. Returns
# the capacitance unit in fF, per engine net its total and its coupling
# to the NoC in the unit of the file, and the count of NoC nets.
proc ground_noc_couplings {source target factor prefix} {
    set in [open $source r]
    set sink [open $target w]
    fconfigure $in -buffersize 4194304
    fconfigure $sink -buffersize 4194304
    set unit 1000.0
    set noc [dict create]
    set nets [dict create]
    set names [dict create]
    set state header
    set section {}
    set dropped 0
    while {[gets $in line] >= 0} {
        if {$state eq "net"} {
            if {[string match {\*END*} $line]} {
                set state body
                if {!$drop} {
                    set fields [split [lindex $section 0] " "]
                    set total [expr {[lindex $fields 2] + $added}]
                    lset section 0 "[lindex $fields 0] [lindex $fields 1] [format %g $total]"
                    puts $sink [join $section \n]
                    puts $sink $line
                    dict set nets [dict get $names [lindex $fields 1]] [list $total $coupling]
                }
                continue
            }
            if {$drop} {
                continue
            }
            set fields [split $line " "]
            if {[llength $fields] == 4} {
                set first [lindex [split [lindex $fields 1] :] 0]
                set second [lindex [split [lindex $fields 2] :] 0]
                set value [lindex $fields 3]
                if {[dict exists $noc $second]} {
                    set line "[lindex $fields 0] [lindex $fields 1] [expr {$value * $factor}]"
                } elseif {[dict exists $noc $first]} {
                    set line "[lindex $fields 0] [lindex $fields 2] [expr {$value * $factor}]"
                } else {
                    lappend section $line
                    continue
                }
                set added [expr {$added + $value * ($factor - 1)}]
                set coupling [expr {$coupling + $value}]
            }
            lappend section $line
            continue
        }
        if {[string match {\*D_NET *} $line]} {
            set id [lindex [split $line " "] 1]
            if {![dict exists $names $id]} {
                dict set names $id $id
            }
            set drop [dict exists $noc $id]
            incr dropped $drop
            set section [list $line]
            set added 0.0
            set coupling 0.0
            set state net
            continue
        }
        switch -glob -- $line {
            {\*C_UNIT *} {
                lassign [split $line " "] keyword scale name
                set unit [expr {$scale * [dict get {PF 1000.0 FF 1.0} [string toupper $name]]}]
            }
            {\*NAME_MAP*} {
                set state map
            }
            {\*PORTS*} {
                set state ports
            }
            {\**} {
                if {$state eq "map"} {
                    lassign [split $line " "] id name
                    dict set names $id $name
                    if {[string match $prefix* $name]} {
                        dict set noc $id 1
                        dict set noc $name 1
                        continue
                    }
                } elseif {$state eq "ports" && [dict exists $noc [lindex [split $line " "] 0]]} {
                    continue
                }
            }
            default {
                if {$state eq "ports" && [dict exists $noc [lindex [split $line " "] 0]]} {
                    continue
                }
            }
        }
        puts $sink $line
    }
    close $in
    close $sink
    return [list $unit $nets $dropped]
}
