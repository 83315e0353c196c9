# Flow steps of release 3.0: the 40-core derivative
# Release 2.1's steps, on an outline of its own with release 2.1's pins moved
# onto it.

source [file join [file dirname [info script]] grade_1ghz_lp.tcl]

# Pins of release 2.1 on the derivative's outline
# Every pin keeps release 2.1's layer, shape, edge and order, so the chip top
# wires the derivative in the same order. East and west pins move with the
# centre line by whole M4 tracks (48 nm), and north and east pins move out
# with the die's height and width. The bus pins move along their edges onto
# the corridor, which is found from its placement blockage, by a whole number
# of 192 nm, a pitch of both M5 and M7 tracks, so each keeps its track.
proc grade_pins {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_width [expr {double([$die xMax]) / $dbu}]
    set die_height [expr {double([$die yMax]) / $dbu}]

    set corridor ""
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
            set corridor [$blockage getBBox]
        }
    }
    if {$corridor eq ""} {
        error "derivative: no corridor blockage to put the bus pins over"
    }
    set corridor_centre [expr {([$corridor xMin] + [$corridor xMax]) / 2.0 / $dbu}]

    # The table's outline and bus span, from the pins on its edges
    set old_width 0.0
    set old_height 0.0
    set bus_x0 1e9
    set bus_x1 0.0
    set table [open $::env(FLOW_PIN_TABLE)]
    while {[gets $table line] >= 0} {
        if {[string match #* $line] || [string match port,* $line]} continue
        lassign [split $line ,] port direction side layer x y x0 y0 x1 y1
        if {$side eq "east"} { set old_width [expr {max($old_width, $x1)}] }
        if {$side eq "north"} {
            set old_height [expr {max($old_height, $y1)}]
            set bus_x0 [expr {min($bus_x0, $x0)}]
            set bus_x1 [expr {max($bus_x1, $x1)}]
        }
    }
    close $table

    set dy [expr {0.048 * round(($die_height - $old_height) / 2.0 / 0.048)}]
    set dx [expr {0.192 * round(($corridor_centre - ($bus_x0 + $bus_x1) / 2.0) / 0.192)}]
    set shifts [dict create west [list 0 $dy] east [list [expr {$die_width - $old_width}] $dy] \
        north [list $dx [expr {$die_height - $old_height}]] south [list $dx 0]]
    puts [format "derivative: pins moved by %.3f um (east and west), bus by %.3f um onto the corridor at x %.2f to %.2f um" \
        $dy $dx [expr {double([$corridor xMin]) / $dbu}] [expr {double([$corridor xMax]) / $dbu}]]
    table_pins $shifts
}

# Macro gates of the far return stacks
# Release 2.1 sizes each macro gate by its wire to the feed buffer. In the
# derivative the stacks at the west end of each row lie over 55 um beyond
# their feed buffers, and on the first routed layout lane 0's second stack
# (ICGx4, 29.6 um to its feed, 57.7 um from feed to pin) was the latest
# clk_core sink, 4.1 ps after the latest register. A gate whose macro pin
# lies over 50 um from its feed buffer takes the largest size, ICGx5, so that
# its branch starts earliest.
rename grade_macro_gates_after_feeds release_2_1_macro_gates_after_feeds
proc grade_macro_gates_after_feeds {} {
    release_2_1_macro_gates_after_feeds
    set db [ord::get_db]
    set largest [lindex $::macro_gate_sizes end]
    dict for {name entry} $::macro_gates {
        lassign $entry gate gated_net macro_pin
        set feed [[net_driver [$macro_pin getNet]] getInst]
        lassign [$feed getLocation] feed_x feed_y
        lassign [$macro_pin getAvgXY] found pin_x pin_y
        set distance [ord::dbu_to_microns [expr {abs($pin_x - $feed_x) + abs($pin_y - $feed_y)}]]
        set master [[$gate getMaster] getName]
        if {$distance > 50.0 && ![string match ${largest}_* $master]} {
            $gate swapMaster [$db findMaster ${largest}_ASAP7_75t_L]
            puts [format "derivative: %s raised from %s to %s, its macro pin %.1f um from feed %s" \
                $name $master $largest $distance [$feed getName]]
        }
    }
}
