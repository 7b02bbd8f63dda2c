# ==============================================================================
# route_hook.tcl : clock nets held below the NoC layer
# ==============================================================================

# The router keeps only the upper levels of a clock tree within the clock
# layers and routes the leaf nets as signals. Its own per-net layer range
# holds every clock net, leaves included, between the lowest signal layer and
# the highest clock layer.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets [$net getName]
    }
}
set_net_routing -layers $min_layer-$max_clock_layer $clock_nets
puts "route hook: [llength $clock_nets] clock nets held to $min_layer-$max_clock_layer"
