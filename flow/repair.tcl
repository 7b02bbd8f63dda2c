# ==============================================================================
# repair.tcl : electrical and setup repair, detailed placement
# ==============================================================================

source flow/$::env(LEVEL)/settings.tcl
set_thread_count $threads

foreach lib $slow_liberty {
    read_liberty $lib
}
read_db $build/3_2_global.odb
read_sdc $sdc
source $rc_script
set_dont_use $dont_use

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------
# The fanout limit is for layout only. It gives scan_en and the resets a
# buffer tree. Case analysis on scan_en is lifted for this step, because
# repair passes over a net held constant.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_sdc $sdc

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1
report_design_area

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
