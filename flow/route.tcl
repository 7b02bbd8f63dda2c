# ==============================================================================
# route.tcl : global route with repair, then detailed route
# ==============================================================================

source flow/$::env(LEVEL)/settings.tcl
set_thread_count $threads
set step $::env(STEP)

define_corners {*}$corners
foreach corner $corners {
    foreach lib [set ${corner}_liberty] {
        read_liberty -corner $corner $lib
    }
}
if {$step eq "global"} {
    read_db $build/4_cts.odb
} else {
    read_db $build/5_1_grt.odb
}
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
source $rc_script
set_dont_use $dont_use

if {$step eq "global"} {
    # --------------------------------------------------------------------------
    # Global route
    # --------------------------------------------------------------------------
    set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_clock_layer
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    if {[info exists ::env(ROUTE_HOOK)]} {
        source $::env(ROUTE_HOOK)
    }
    global_route -congestion_report_file $build/5_1_congestion.rpt -verbose
    report_wire_length -summary -global_route

    estimate_parasitics -global_routing
    foreach corner $corners {
        puts [format "routed %-5s setup %7.1f tns %9.1f hold %7.1f tns %9.1f" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }

    # --------------------------------------------------------------------------
    # Repair on global routes
    # --------------------------------------------------------------------------
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $route_setup_margin
    repair_timing -hold -hold_margin $hold_margin

    detailed_placement
    check_placement -verbose
    global_route -end_incremental

    # --------------------------------------------------------------------------
    # Antennas
    # --------------------------------------------------------------------------
    if {[check_antennas] > 0} {
        repair_antennas -ratio_margin $antenna_margin
        check_antennas
    }

    # --------------------------------------------------------------------------
    # Judgement
    # --------------------------------------------------------------------------
    # Detailed routing starts only from a route without overflow, which
    # global_route already refuses, and with setup nearly met.
    estimate_parasitics -global_routing
    foreach corner $corners {
        puts [format "repaired %-5s setup %7.1f tns %9.1f hold %7.1f tns %9.1f" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1
    report_design_area

    write_db $build/5_1_grt.odb
    if {[worst_slack -max] < $route_setup_gate} {
        error "route: setup slack [worst_slack -max] ps on global routes, below $route_setup_gate ps"
    }
} else {
    # --------------------------------------------------------------------------
    # Detailed route
    # --------------------------------------------------------------------------
    detailed_route -output_drc $build/5_2_route_drc.rpt -verbose 1
    drt::check_drc -output_file $build/5_2_route_drc.rpt
    set report [open $build/5_2_route_drc.rpt]
    set violations [regexp -all {violation type} [read $report]]
    close $report
    report_wire_length -summary -detailed_route
    check_antennas

    write_db $build/5_2_route.odb
    if {$violations > 0} {
        error "route: $violations violations left after detailed routing"
    }
}
