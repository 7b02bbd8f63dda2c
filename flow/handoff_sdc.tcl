# ==============================================================================
# handoff_sdc.tcl : clock arrivals and constraints of the engine by mode
# ==============================================================================

source flow/$::env(LEVEL)/settings.tcl
set_thread_count $threads

set mode   $::env(MODE)
set corner $::env(CORNER)
set out    $::env(OUT)
file mkdir $out

foreach lib [set ${corner}_liberty] {
    read_liberty $lib
}
read_db $build/6_final.odb

# The clock ports get no driving cell, as in the timing views, so the
# insertion delay counts from an ideal edge at the pin.
set source [open constraints/$::env(LEVEL)_$mode.sdc]
set text [read $source]
close $source
regsub -all {(set_driving_cell[^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text
set mode_sdc $out/read_${mode}_$corner.sdc
set sink [open $mode_sdc w]
puts -nonewline $sink $text
close $sink

# The parasitics come first, so that the reference registers of the port
# budgets are chosen on the extracted wires, as at sign-off.
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------
# For each clock: its period, the mean arrival at its registers, and the
# register that the port budgets count from, with its own arrival.
set sink [open $out/arrival_${mode}_$corner.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean [mean_clock_arrival $name]
    set reference [lindex [at_mean_arrival $name] 3]
    set sinks [::clock_arrival::sinks $name]
    if {$reference eq "" || [dict size $sinks] != 1} {
        error "handoff sdc: no reference register for $name in $mode"
    }
    set arrival [dict get [lindex [dict values $sinks] 0] $reference]
    puts $sink [format "clock %s period %.4f mean %.4f reference %s arrival %.4f" \
        $name [get_property $clock period] $mean [get_full_name $reference] $arrival]
}
close $sink

# ------------------------------------------------------------------------------
# Constraints as read
# ------------------------------------------------------------------------------
if {$corner eq "slow"} {
    write_sdc -no_timestamp $out/written_$mode.sdc
}
