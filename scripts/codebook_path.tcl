# ==============================================================================
# codebook_path.tcl : tile paths behind the codebook and code SRAMs
# ==============================================================================

source flow/tile/settings.tcl
set_thread_count 4

set report   $::env(REPORT)
set required $::env(REQUIRED)
foreach name {NETLIST SPEF} {
    if {![file exists $::env($name)]} {
        puts "codebook path: missing $::env($name)"
        exit 1
    }
}

foreach lib $slow_liberty {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Paths from each SRAM kind
# ------------------------------------------------------------------------------
# Setup at the slow corner, with the SRAM derate of the constraints
set sink [open $report w]
puts $sink "Setup paths of the tile that start at an SRAM read, slow corner, slack required $required ps"
puts $sink ""
puts $sink [format "%-18s %6s  %-58s %9s" "SRAM" "count" "worst endpoint" "slack ps"]
set failures 0
foreach {label master} {codebook fakeram7_256x32 "code buffer" fakeram_256x128} {
    set macros [get_cells -hierarchical -filter "ref_name == $master"]
    if {![llength $macros]} {
        puts "codebook path: no $master in $design"
        exit 1
    }
    set paths [find_timing_paths -from $macros -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts "codebook path: no timed path from $master"
        exit 1
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $sink [format "%-18s %6d  %-58s %+9.1f" $label [llength $macros] $endpoint $slack]
    if {$slack < $required} {
        incr failures
    }
}
puts $sink ""
puts $sink [expr {$failures ? "FAIL codebook path" : "PASS codebook path"}]
close $sink
