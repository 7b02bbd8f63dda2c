# ==============================================================================
# eco_budgets.tcl : tile input budgets held in the engine's repair rounds
# ==============================================================================

# The engine times each tile through the tile's own setup arcs, which leave
# the spine's paths into the tiles tens of ps more than the tile's input
# budget grants (Ettringite-MME clocking, section 6): a path can meet flat
# timing and still reach its tile pin after the budget, and then nothing
# repairs it. Here each tile input pin gets a path delay limit that stands for
# the budget: from the launching register's clock pin to the tile pin, the
# budget and the mean clock arrival at the tile's registers, less the launch
# clock's arrival and a margin for the tile's own wire from the pin to its
# first cell. The limits are computed at the slow corner on the current
# parasitics, so each repair round sets them again.
#
# Settings: tile_input_budget (ps from the mean clock arrival at the tile's
# registers), tile_budget_margin (ps), tile_budget_groups (port patterns),
# tile_master, tile_clock_pin, and tile_register_clock, the file whose line
# "eco: clk slow mean arrival at the registers N ps" gives the tile's own
# mean insertion from its clock pin.

# Mean clock arrival at the tile's registers from its clock pin, at a corner,
# from the tile's own repair log
proc tile_register_insertion {corner} {
    global tile_register_clock
    if {![file exists $tile_register_clock]} {
        error "tile budgets: $tile_register_clock is missing"
    }
    set file [open $tile_register_clock]
    set text [read $file]
    close $file
    set found {}
    foreach line [split $text \n] {
        if {[regexp "^eco: clk $corner +mean arrival at the registers (\[-0-9.\]+) ps$" $line -> value]} {
            set found $value
        }
    }
    if {$found eq ""} {
        error "tile budgets: no $corner mean clock arrival in $tile_register_clock"
    }
    return $found
}

# Rising clk arrival at a pin midway between early and late, or nothing
proc budget_clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [expr {($early + $late) / 2.0}]
}

# Worst setup path to a pin at a corner: its slack and its data arrival, or
# nothing
proc budget_path {pin corner} {
    set ends [find_timing_paths -to $pin -scene $corner -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
        return {}
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    if {[llength $points] == 0} {
        return {}
    }
    return [list [get_property $end slack] [get_property [lindex $points end] arrival]]
}

# A path delay limit replaces the pin's own setup check, so a pin is limited
# only where the budget binds harder than that check, and then to the lesser
# of the two slacks. The limit counts from the launching clock pin and the
# timer takes the tile's setup arc off it, so it is set in two steps: a
# trial limit shows the path's own delay and setup arc, and the final limit
# then gives the path the slack wanted.
# Returns the count of pins limited.
set budget_limited {}
proc apply_tile_budgets {} {
    global tile_input_budget tile_budget_margin tile_budget_groups tile_master tile_clock_pin budget_limited
    set corner slow
    set insertion [tile_register_insertion $corner]
    set trial 2000.0

    # Limits of an earlier round go first
    if {[llength $budget_limited] > 0} {
        unset_path_exceptions -setup -to $budget_limited
        set budget_limited {}
    }

    set binding {}
    set unclocked {}
    set pins 0
    set worst {}
    foreach tile [get_cells -filter "ref_name == $tile_master" *] {
        set name [get_full_name $tile]
        set clock [budget_clock_arrival [get_pins $name/$tile_clock_pin] $corner]
        if {$clock eq ""} {
            error "tile budgets: no clk arrival at $name/$tile_clock_pin"
        }
        set reference [expr {$clock + $insertion + $tile_input_budget - $tile_budget_margin}]
        foreach pattern $tile_budget_groups {
            foreach pin [get_pins -quiet -filter "direction == input" $name/$pattern] {
                incr pins
                set path [budget_path $pin $corner]
                if {[llength $path] == 0} {
                    lappend unclocked [get_full_name $pin]
                    continue
                }
                lassign $path slack arrival
                set budget [expr {$reference - $arrival}]
                if {$worst eq "" || $budget < [lindex $worst 0]} {
                    set worst [list $budget [get_full_name $pin]]
                }
                if {$budget < $slack} {
                    dict set binding [get_full_name $pin] $budget
                }
            }
        }
    }
    if {[dict size $binding] > 0} {
        set limited [get_pins [dict keys $binding]]
        set_max_delay -ignore_clock_latency $trial -to $limited
        # Every path is read before any final limit is set, since each
        # change of the limits times the design again.
        set final {}
        foreach pin $limited {
            set name [get_full_name $pin]
            set path [budget_path $pin $corner]
            if {[llength $path] == 0} {
                error "tile budgets: no path to $name under its trial limit"
            }
            set own [expr {$trial - [lindex $path 0]}]
            lappend final $pin [expr {[dict get $binding $name] + $own}]
        }
        foreach {pin limit} $final {
            set_max_delay -ignore_clock_latency $limit -to $pin
        }
        set budget_limited $limited
    }
    puts [format "tile budgets: %d of %d tile inputs limited to %.1f ps less %.1f ps after the tile\
        registers' mean clock (%.1f ps from the tile clock pin at %s); worst budget slack %.1f ps at %s;\
        %d without a clocked path" [dict size $binding] $pins $tile_input_budget $tile_budget_margin \
        $insertion $corner {*}$worst [llength $unclocked]]
    return [dict size $binding]
}
