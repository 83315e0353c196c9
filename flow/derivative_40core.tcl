# Flow steps of release 3.0: the 40-core derivative
# Release 2.1's steps, on an outline of its own with release 2.1's pins moved
# onto it.

source [file join [file dirname [info script]] grade_1ghz_lp.tcl]

# Bus port cells beside their pins
# With the bus stage regions reaching the corridor's ends, the legalizer put
# each cap_in pin's port cell outside its region, 5 to 30 um of wire from the
# pin. The timing models take that wire as a lumped load, and on the first
# routed layout their setup and hold at cap_in drifted from the block's with
# the wire's length: under 0.05 ps where the first cell stood within 5 um of
# its pin, up to 1.19 ps at 25 to 30 um, past the comparison's bound. A 4 um
# strip at each end of the corridor, outside the regions, takes the 264 port
# cells of that end, which fill about a quarter of it.
set ::bus_pin_strip_um 4.0

# The port cells stay where placement put them, at their pins. With the strip
# alone, the clock tree stage's legalization left 177 of the 264 input
# buffers outside the strip, some 14 um east of their pins beyond the
# corridor, to make room for the stage registers' clock buffers. Held, every
# cap_in port cell stands within 2.5 um of its pin.
proc grade_after_detailed_placement {} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match cap_in_* [$bterm getName]] && ![string match cap_out_* [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            incr count
        }
    }
    puts "derivative: $count port cells of the capture-write bus held in place"
}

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

# Macro gates of repeated feeds
# The tree's slew pass gives a feed buffer still over 40 um from its macro
# pin a repeater, which adds a stage and about 12 ps to that branch. In the
# derivative that made lane 0's second return stack (feed 45 um from its
# pin) the latest clk_core sink on the first routed layout, 4.1 ps after the
# latest register, and an ICGx5 in place of its ICGx4 gate gained nothing.
# The gate of a repeated feed moves one level further up the tree, onto the
# input of the buffer whose input it took, so the branch keeps its stage
# count as release 2.1's rule means it to. It stays where it stands.
rename grade_after_clock_slew release_2_1_after_clock_slew
proc grade_after_clock_slew {} {
    dict for {name entry} $::macro_gates {
        lassign $entry gate gated_net macro_pin
        set driver [net_driver [$macro_pin getNet]]
        if {$driver eq "" || ![string match clkbuf_macro_*_repeater [[$driver getInst] getName]]} continue
        set clock_pin [$gate findITerm CLK]
        set upper [net_driver [$clock_pin getNet]]
        if {$upper eq "" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} {
            puts "derivative: $name stays, its clock net has no buffer driver"
            continue
        }
        set upper_input [[$upper getInst] findITerm A]
        $clock_pin disconnect
        $clock_pin connect [$upper_input getNet]
        puts "derivative: $name moved up to the input of [[$upper getInst] getName], its feed has a repeater"
    }
    release_2_1_after_clock_slew
}

# Far macro gates
# The banked output buffer's south bank 1 macros take their feeds from leaves
# whose drivers stand 64 and 72 um away, and an ICGx5 beside the driver left
# its feed buffer's input at 52.2 ps on the routed wires (limit 45). A gate
# more than 40 um from its feed (the feed rule's distance) stands halfway
# between the driver and the feed instead, sized for the longer half, so the
# branch keeps its stage count and neither wire is longer than the gate can
# drive.
rename grade_macro_gates_after_feeds release_2_1_macro_gates_after_feeds
proc grade_macro_gates_after_feeds {} {
    release_2_1_macro_gates_after_feeds
    set db [ord::get_db]
    dict for {name entry} $::macro_gates {
        lassign $entry gate gated_net macro_pin
        set feed [net_driver $gated_net]
        set feed_load ""
        foreach iterm [$gated_net getITerms] {
            if {[string match clkbuf_macro_* [[$iterm getInst] getName]]} { set feed_load [$iterm getInst] }
        }
        if {$feed_load eq ""} continue
        lassign [$gate getLocation] x y
        lassign [$feed_load getLocation] feed_x feed_y
        set distance [ord::dbu_to_microns [expr {abs($feed_x - $x) + abs($feed_y - $y)}]]
        if {$distance <= 40.0} continue
        $gate setLocation [expr {($x + $feed_x) / 2}] [expr {($y + $feed_y) / 2}]
        set size [lindex $::macro_gate_sizes [expr {min(3, int($distance / 2.0 / 10.0))}]]
        $gate swapMaster [$db findMaster ${size}_ASAP7_75t_L]
        puts [format "derivative: %s moved halfway to feed %s, %.1f um away, %s" $name [$feed_load getName] \
            $distance $size]
    }
}
