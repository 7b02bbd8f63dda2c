# ==============================================================================
# place.tcl : timing-driven global placement
# ==============================================================================

source flow/$::env(LEVEL)/settings.tcl
set_thread_count $threads

foreach lib $slow_liberty {
    read_liberty $lib
}
read_db $build/3_1_stitch.odb
read_sdc $sdc
source $rc_script
set_dont_use $dont_use

# Starts from the first placement, so the chains stitched on it stay short.
global_placement -timing_driven -skip_initial_place \
    -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build/3_2_global.odb
