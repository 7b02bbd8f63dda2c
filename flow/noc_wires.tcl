# ==============================================================================
# noc_wires.tcl : stand-in NoC wires on the reserved M7 tracks
# ==============================================================================

# The chip routes its NoC on every third M7 track across the engine, so each
# engine wire on M7 runs beside one. Extraction takes these stand-ins as
# grounded metal, since they have no pins, and the engine's repairs and views
# then carry the added load. They are removed again before any routing.
proc add_noc_wires {} {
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
        incr count
    }
    puts "noc wires: $count stand-ins on $noc_layer"
    return $count
}

proc remove_noc_wires {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[string match noc_stand_in_* [$net getName]]} {
            odb::dbNet_destroy $net
            incr count
        }
    }
    puts "noc wires: $count stand-ins removed"
    return $count
}
