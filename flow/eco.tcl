# ==============================================================================
# eco.tcl : repair rounds on extracted parasitics of the routed design
# ==============================================================================

source flow/$::env(LEVEL)/settings.tcl
set_thread_count $threads

define_corners {*}$corners
foreach corner $corners {
    foreach lib [set ${corner}_liberty] {
        read_liberty -corner $corner $lib
    }
}
read_db $build/5_2_route.odb
set ::clock_tree_built 1

# Repairs and reports see the shift paths too: scan_en is left free and the
# scan ports' exceptions are lifted for hold, so the chains and the scan ports
# get their hold repair. scan_en is constant in every mode, so paths from it
# are cut.
proc read_constraints {} {
    global sdc scan_enable
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports $scan_enable]
    unset_path_exceptions -hold -from [get_ports scan_in*]
    unset_path_exceptions -hold -to [get_ports scan_out*]
    set_false_path -from [get_ports $scan_enable]
}
read_constraints
source $rc_script
set_dont_use $dont_use
if {[info exists ::env(ROUTE_HOOK)]} {
    source $::env(ROUTE_HOOK)
}
if {[info exists ::env(ECO_HOOK)]} {
    source $::env(ECO_HOOK)
}

source flow/noc_wires.tcl
if {[info exists tile_input_budget]} {
    source flow/eco_budgets.tcl
}

# Extracts the routed design and reads the result for every corner, each on
# its own, since one read shared by the corners left fast hold a few ps off.
# Where the level has reserved NoC tracks, their stand-ins are extracted as
# nets of their own, and each corner reads their couplings grounded and
# scaled by its Miller factor (noc_miller): twice for setup at the slow
# corner, a NoC wire switching against the engine wire, and none for hold at
# the fast corner, one switching with it.
# Returns the count of corners that miss setup or the hold floor, and of slew
# and load violations.
proc extract_and_report {round} {
    global build corners rcx_rules eco_hold_floor noc_layer noc_miller eco_sdc_each_round
    if {[info exists noc_layer]} {
        add_noc_wires 1
        extract_parasitics -ext_model_file $rcx_rules
        write_spef $build/5_3_eco_${round}_noc.spef
        remove_noc_wires
        foreach corner $corners {
            lassign [ground_noc_couplings $build/5_3_eco_${round}_noc.spef \
                $build/5_3_eco_${round}_$corner.spef [dict get $noc_miller $corner] noc_stand_in_] \
                unit nets dropped
            puts "eco $round: $corner parasitics with $dropped NoC stand-ins at Miller factor\
                [dict get $noc_miller $corner]"
            read_spef -corner $corner $build/5_3_eco_${round}_$corner.spef
        }
        file delete $build/5_3_eco_${round}_noc.spef
    } else {
        extract_parasitics -ext_model_file $rcx_rules
        write_spef $build/5_3_eco_$round.spef
        foreach corner $corners {
            read_spef -corner $corner $build/5_3_eco_$round.spef
        }
    }
    # The port budgets count from the register nearest the mean clock
    # arrival, which the constraints choose when they are read. Read again
    # here, they choose it on the extracted wires, as the flat timing does.
    if {[info exists eco_sdc_each_round] && $eco_sdc_each_round} {
        read_constraints
    }
    # Tile input budgets as path delay limits, set on these parasitics
    if {[info exists ::tile_input_budget]} {
        apply_tile_budgets
    }
    set failures 0
    foreach corner $corners {
        set setup [worst_slack -max -scene $corner]
        set hold  [worst_slack -min -scene $corner]
        puts [format "eco %s %-5s setup %7.1f tns %9.1f hold %7.1f tns %9.1f" $round $corner \
            $setup [total_negative_slack -max -scene $corner] \
            $hold [total_negative_slack -min -scene $corner]]
        incr failures [expr {($setup < 0) + ($hold < $eco_hold_floor)}]
        foreach {delay check} {max setup min hold} {
            set ends [find_timing_paths -path_delay $delay -scene $corner -group_path_count 1 -sort_by_slack]
            if {[llength $ends] > 0} {
                set end [lindex $ends 0]
                puts [format "eco %s %-5s worst %-5s %7.1f from %s to %s" $round $corner $check \
                    [get_property $end slack] [get_full_name [get_property $end startpoint]] \
                    [get_full_name [get_property $end endpoint]]]
            }
        }
    }
    set limits [sta::max_slew_violation_count]
    incr limits [sta::max_capacitance_violation_count]
    puts "eco $round: $limits slew and load violations"
    return [expr {$failures + $limits}]
}

# Routing violations now in the design
proc drc_violations {} {
    global build
    drt::check_drc -output_file $build/5_3_eco_drc.rpt
    set report [open $build/5_3_eco_drc.rpt]
    set violations [regexp -all {violation type} [read $report]]
    close $report
    return $violations
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------
# Each round repairs on extracted wires, places the changed cells, reroutes
# the nets that they touch and extracts again.
set round 0
set failures [extract_and_report $round]
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -fields {slew cap input_pins fanout} -digits 1

while {$failures > 0 && $round < $eco_rounds} {
    incr round
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $hold_margin

    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/5_3_eco_drc.rpt -verbose 0

    # A call that does not close the route keeps its sound wires, so another
    # call with a new seed only reroutes around the violations left.
    for {set retry 1} {[info exists eco_route_retries] && $retry <= $eco_route_retries && [drc_violations] > 0} {incr retry} {
        puts "eco $round: [drc_violations] routing violations left, detailed route again with seed $retry"
        detailed_route -output_drc $build/5_3_eco_drc.rpt -verbose 0 -or_seed $retry
    }
    set failures [extract_and_report $round]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
check_placement -verbose
set violations [drc_violations]
puts "eco: $round rounds, $violations routing violations"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -fields {slew cap input_pins fanout} -digits 1
foreach corner $corners {
    report_clock_skew -include_internal_latency -scenes $corner
    report_clock_latency -include_internal_latency -scenes $corner
    puts [format "eco: clk %-5s mean arrival at the registers %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
report_design_area

write_db $build/5_3_eco.odb
if {$violations > 0} {
    error "eco: $violations routing violations"
}
