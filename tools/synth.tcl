# ==============================================================================
# synth.tcl : synthesis of one level to gates
# ==============================================================================

# Words after the level and build folder are RTL files, and Liberty views of
# hardened blocks, which stand for their RTL modules.
lassign $argv level build
set sources [lsearch -all -inline -not -glob [lrange $argv 2 end] *.lib]
set views   [lsearch -all -inline -glob [lrange $argv 2 end] *.lib]

set_thread_count 8

# ------------------------------------------------------------------------------
# Level
# ------------------------------------------------------------------------------
switch $level {
    tile {
        set top    mme_tile
        set sdc    constraints/tile_func.sdc
        set resets {rst_n}
        set macros {fakeram7_256x32 fakeram_256x128}
        set blocks {}
    }
    engine {
        set top    mme_engine
        set sdc    constraints/engine_func.sdc
        set resets {rst_n apb_rst_n}
        set macros {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256}
        set blocks {mme_tile}
    }
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# LVT comes first and gives the time unit. Synthesis mixes every threshold
# that it reads.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macros {
    read_liberty $nldm/$macro.lib
}
foreach view $views {
    read_liberty $view
}

# ------------------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------------------
# The scan swap after the floorplan needs a scan twin for every flop, so flops
# with a Q output or an asynchronous set and reset are barred. The clock gates
# that the RTL instantiates stay.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN*}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Registers keep the names and values of the RTL, because sign-off pairs them
# by name and cannot follow registers that are merged or held inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $resets

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_rtl -top $top $sources
if {[llength $views] == 0} {
    foreach block $blocks {
        read_rtl -blackbox $block
    }
}
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $build/synth_stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
report_results
report_estimate > $build/synth_estimate.txt
report_cell_usage > $build/synth_cells.txt
write_netlist $build/synth.v
