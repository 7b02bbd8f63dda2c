# ==============================================================================
# scan_stitch.tcl : first placement and scan chains by location
# ==============================================================================

source flow/$::env(LEVEL)/settings.tcl
set_thread_count $threads

foreach lib $slow_liberty {
    read_liberty $lib
}
read_db $build/2_floorplan.odb
read_sdc $sdc
source $rc_script
set_dont_use $dont_use

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------
global_placement -density $place_density -random_seed $place_seed

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------
# Walks back from a clock pin through buffers, inverters and clock gates to
# the clock port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# ------------------------------------------------------------------------------
# Scan units
# ------------------------------------------------------------------------------
# A synchronizer's stages form one unit in stage order, so no chain ends on
# a first stage and no first stage feeds anything but its own second stage.
array unset units
array unset unit_domain
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set key $name
    set stage 0
    if {[regexp $sync_stage $name -> prefix stage]} {
        set key $prefix
    }
    lappend units($key) [list $stage $inst]
    set unit_domain($key) [clock_port [$inst findITerm CLK]]
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# Units are ordered along a serpentine over horizontal bands, then cut into
# the chains of their domain with nearly equal lengths.
proc unit_location {flops} {
    set inst [lindex $flops 0 1]
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

proc port_location {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Removes a tie cell or buffer chain left driving nothing once a scan output
# moves onto its chain.
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            return
        }
        set driver [$net getFirstOutput]
        set next NULL
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set input [$inst findITerm A]
            if {$input ne "NULL"} {
                set next [$input getNet]
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

foreach domain [lsort -unique [lmap chain $scan_chains {lindex $chain 0}]] {
    set chains [lmap chain $scan_chains {expr {[lindex $chain 0] eq $domain ? [lindex $chain 1] : [continue]}}]
    set keyed {}
    set total 0
    foreach key [array names units] {
        if {$unit_domain($key) ne $domain} {
            continue
        }
        set flops [lsort -integer -index 0 $units($key)]
        lassign [unit_location $flops] x y
        set band [expr {int($y / $scan_band)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $flops]
        incr total [llength $flops]
    }
    set ordered [lsort -real -index 1 $keyed]
    set ordered [lsort -integer -index 0 $ordered]

    set count [llength $chains]
    set index 0
    set placed 0
    foreach chain $chains {
        set members {}
        set goal [expr {$total * ($index + 1) / $count}]
        while {$placed < $goal && [llength $ordered] > 0} {
            set flops [lindex $ordered 0 2]
            set ordered [lrange $ordered 1 end]
            lappend members $flops
            incr placed [llength $flops]
        }
        incr index

        set scan_in  "scan_in\[$chain\]"
        set scan_out "scan_out\[$chain\]"
        set start [unit_location [lindex $members 0]]
        set end   [unit_location [lindex $members end]]
        if {[distance $end [port_location $scan_in]] < [distance $start [port_location $scan_in]]} {
            set members [lreverse $members]
        }

        # Stitch scan_in, flop to flop, then scan_out
        set net [port_net $scan_in]
        set length 0
        foreach flops $members {
            foreach flop $flops {
                set inst [lindex $flop 1]
                [$inst findITerm SI] connect $net
                set output [$inst findITerm QN]
                set net [$output getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[$inst getName]_scan"]
                    $output connect $net
                }
                incr length
            }
        }
        set port [$block findBTerm $scan_out]
        set old [$port getNet]
        $port disconnect
        $port connect $net
        remove_dead_driver $old
        puts "scan stitch: chain $chain on $domain, $length flops"
    }
}

write_db $build/3_1_stitch.odb
