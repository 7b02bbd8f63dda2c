# ==============================================================================
# cts.tcl : clock trees and repair at both corners
# ==============================================================================

source flow/$::env(LEVEL)/settings.tcl
set_thread_count $threads

define_corners {*}$corners
foreach corner $corners {
    foreach lib [set ${corner}_liberty] {
        read_liberty -corner $corner $lib
    }
}
read_db $build/3_place.odb
read_sdc $sdc
source $rc_script
set_dont_use $dont_use

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Sign-off asks for a buffer or an inverter at every switching port. An input
# that reaches anything else, registers included, or an output driven by
# anything else gets a buffer next to its pin, kept from the repairs, which
# would otherwise take it out again. Clock ports are left to the tree.
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} {
        continue
    }
    if {[$port getIoType] eq "INPUT"} {
        set ends [$net getITerms]
    } else {
        set ends [lsearch -all -inline -not [list [$net getFirstOutput]] NULL]
    }
    set unbuffered 0
    foreach iterm $ends {
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set unbuffered 1
        }
    }
    if {$unbuffered} {
        set box [[lindex [$port getBPins] 0] getBBox]
        set_dont_touch [insert_buffer -buffer_cell $port_buffer -net [$net getName] \
            -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
            -buffer_name port_buffer -net_name port_net]
        incr port_buffers
    }
}
puts "cts: $port_buffers port buffers"

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_clock_layer

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
# Only a level with a trunk in its settings gets one. Its buffers are placed
# by hand and kept from later repairs.
if {[info exists trunk_buffer]} {
    set trunk_master [[ord::get_db] findMaster $trunk_buffer]
    set clock_net    [[$block findBTerm clk] getNet]
    create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing

    proc trunk_stage {name x y input} {
        global block trunk_master
        set inst [odb::dbInst_create $block $trunk_master $name]
        set x [expr {$x - [ord::dbu_to_microns [$trunk_master getWidth]] / 2}]
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $input
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        [$inst findITerm Y] connect $output
        assign_ndr -ndr clock_trunk -net [$output getName]
        set_dont_touch [get_cells $name]
        return $output
    }

    # Stages at most trunk_step apart from one height to another, the last
    # one at the far end. Returns the net of the last stage.
    proc trunk_run {name x from to input} {
        global trunk_step
        set stages [expr {max(1, int(ceil(abs($to - $from) / $trunk_step)))}]
        set net $input
        for {set i 1} {$i <= $stages} {incr i} {
            set net [trunk_stage ${name}_$i $x [expr {$from + ($to - $from) * $i / $stages}] $net]
        }
        return $net
    }

    # Row centre lines from the tile clock pins, north first
    array unset row_y
    foreach tile [get_cells -filter "ref_name == $tile_master"] {
        regexp $tile_index [get_full_name $tile] -> k
        set box [[[$block findInst [get_full_name $tile]] findITerm $tile_clock_pin] getBBox]
        set row_y([expr {$k / 2}]) [ord::dbu_to_microns [$box yCenter]]
    }
    set head_y   [expr {($row_y(1) + $row_y(2)) / 2}]
    set gap_y(0) [expr {($row_y(0) + $row_y(1)) / 2}]
    set gap_y(1) [expr {($row_y(2) + $row_y(3)) / 2}]

    set pin_box  [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set trunk_x  [ord::dbu_to_microns [$pin_box xCenter]]
    set root_y   [expr {[ord::dbu_to_microns [$pin_box yMin]] - 2.0}]

    # Pin to the head, then the H: two branches to the gaps, two legs each
    set net [trunk_stage clock_trunk_root $trunk_x $root_y $clock_net]
    set net [trunk_run clock_trunk_down $trunk_x $root_y $head_y $net]
    set branch(0) [trunk_run clock_trunk_north $trunk_x $head_y $gap_y(0) $net]
    set branch(1) [trunk_run clock_trunk_south $trunk_x $head_y $gap_y(1) $net]
    for {set row 0} {$row < 4} {incr row} {
        set gap [expr {$row / 2}]
        set tap($row) [trunk_run clock_tap_$row $trunk_x $gap_y($gap) $row_y($row) $branch($gap)]
    }

    # Every sink of the pin's net moves to the tap of its row, split at the
    # gaps and at the head.
    set moved 0
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [string match clock_trunk_* [$inst getName]]} {
            continue
        }
        set y [ord::dbu_to_microns [[$iterm getBBox] yCenter]]
        set row [expr {$y > $gap_y(0) ? 0 : ($y > $head_y ? 1 : ($y > $gap_y(1) ? 2 : 3))}]
        $iterm disconnect
        $iterm connect $tap($row)
        incr moved
    }
    foreach row {0 1 2 3} {
        puts [format "cts: tap %d at %.1f um, %d sinks" $row $row_y($row) \
            [expr {[llength [$tap($row) getITerms]] - 1}]]
    }
    puts "cts: $moved sinks moved from the pin to the taps"

    global_connect
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# The builder keeps a trunk's buffers as the design's own and balances the
# whole clock through them, gated branches and tile insertion included.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root -max_skew $clock_max_skew
report_cts

detailed_placement
write_db $build/4_1_tree.odb

# ------------------------------------------------------------------------------
# Port budgets on the built tree
# ------------------------------------------------------------------------------
# The constraints are read again so that port delays count from the mean
# arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Repairs and reports see the shift paths too: scan_en is left free and the
# scan ports' exceptions are lifted for hold, so the chains and the scan ports
# get their hold repair. scan_en is constant in every mode, so paths from it
# are cut.
unset_case_analysis [get_ports $scan_enable]
unset_path_exceptions -hold -from [get_ports scan_in*]
unset_path_exceptions -hold -to [get_ports scan_out*]
set_false_path -from [get_ports $scan_enable]
estimate_parasitics -placement

foreach corner $corners {
    report_clock_skew -include_internal_latency -scenes $corner
    report_clock_latency -include_internal_latency -scenes $corner
    puts [format "tree %-5s clk mean arrival at the registers %.1f ps" $corner [mean_clock_arrival clk $corner]]
    puts [format "tree %-5s setup %7.1f tns %9.1f hold %7.1f tns %9.1f" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
foreach corner $corners {
    puts [format "repaired %-5s setup %7.1f tns %9.1f hold %7.1f tns %9.1f" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -fields {slew cap input_pins fanout} -digits 1
report_design_area

write_db $build/4_cts.odb
