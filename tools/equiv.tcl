# ==============================================================================
# equiv.tcl : eqcheck job for a layout netlist against the RTL
# ==============================================================================

# The checker refuses paths through symbolic links and inputs in its own
# folder, so the job lives in the real folder and its inputs one level down.
lassign $argv level work netlist stages
file delete -force $work
file mkdir $work/in

# A library given by a relative path is a view built by the layout. It is
# copied beside the other inputs and stands for its block on both sides.
set libraries {}
set views {}
foreach library [lrange $argv 4 end] {
    if {[file pathtype $library] eq "absolute"} {
        lappend libraries $library
    } else {
        file copy $library $work/in/[file tail $library]
        lappend views in/[file tail $library]
    }
}

# ------------------------------------------------------------------------------
# Netlist without scan outputs
# ------------------------------------------------------------------------------
# The chains are stitched in the layout, while the RTL ties scan_out low. The
# port is taken off the reference, and stays in the copy as a plain wire.
set source [open $netlist]
set text [read $source]
close $source
regsub -all {,\s*scan_out(?=[,)])} $text {} text
regsub -all {\(\s*scan_out,\s*} $text {(} text
regsub -all {\moutput(\s+\[\d+:\d+\])?\s+scan_out;} $text {wire\1 scan_out;} text
set sink [open $work/in/net.v w]
puts -nonewline $sink $text
close $sink

if {$stages ne "" && [file isdirectory $stages]} {
    file copy $stages $work/in/stages
}

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
switch $level {
    tile {
        set top    mme_tile
        set clocks {clk}
        set resets {}
    }
    engine {
        set top    mme_engine
        set clocks {clk apb_clk}
        set resets {rst_n apb_rst_n}
    }
}

proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

set job [open $work/job.yaml w]
puts $job "input_paths:"
if {[llength $views] == 0} {
    puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
    puts $job {  - ['in/net.v', 'in/ref.v.boxes']}
} else {
    puts $job {  - ['in/ref.v']}
    puts $job {  - ['in/net.v']}
}
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted [concat $views $libraries]]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
puts $job {constants: {scan_en: 0}}
puts $job {ignored_cells: ['TAPCELL_ASAP7_75t_R']}
# The core reset passes two synchronizers and the station registers before
# it reaches the farthest tile, which 16 ticks cover.
if {[llength $resets] > 0} {
    puts $job "reset: {[join [lmap reset $resets {string cat $reset ": 0"}] {, }]}"
    puts $job {reset_cycles: 16}
}
if {[llength $clocks] > 1} {
    # Glitches and crossings between the clocks are left to sign-off
    puts $job {control_rule: off}
}
if {[file isdirectory $work/in/stages]} {
    puts $job {hints: ['in/stages']}
}
puts $job {report_json: 'report.json'}
puts $job {threads: 8}
puts $job {budget_wall_s: 2400}
close $job
