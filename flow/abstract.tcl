# ==============================================================================
# abstract.tcl : tile LEF and timing view for the engine
# ==============================================================================

source flow/$::env(LEVEL)/settings.tcl
set_thread_count $threads

set corner $::env(CORNER)
foreach lib [set ${corner}_liberty] {
    read_liberty $lib
}
read_db $build/3_place.odb

# The view is written from constraints without set_driving_cell, because the
# timing model would count the clock port's driver into every arc.
set source [open $sdc]
set text [read $source]
close $source
set view_sdc $build/abstract_$corner.sdc
set sink [open $view_sdc w]
foreach line [split $text \n] {
    if {![string match *set_driving_cell* $line]} {
        puts $sink $line
    }
}
close $sink
read_sdc $view_sdc
source $rc_script
estimate_parasitics -placement

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
