# ==============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ==============================================================================

source flow/$::env(LEVEL)/settings.tcl
set_thread_count $threads

read_db $build/2_2_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable] getNet]

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------
# DFFHQN and SDFH share the QN output, so the swap keeps polarity. The scan
# input stays open until the chains are stitched after the first placement.
# A flop keeps the placement region of the one it replaces.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name   [$inst getName]
    set region [$inst getRegion]
    set nets   {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $enable_net
    if {$region ne "NULL"} {
        $region addInst $scan_flop
    }
    incr swapped
}
puts "scan swap: $swapped flops"

# ------------------------------------------------------------------------------
# Leftover flops
# ------------------------------------------------------------------------------
set leftover 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    if {![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        puts "scan swap: no scan twin for [$inst getName] ([$master getName])"
        incr leftover
    }
}
if {$leftover > 0} {
    error "scan swap: $leftover flops have no scan twin"
}

global_connect
write_db $build/2_floorplan.odb
