# Flow steps of release 2.1: the 1 GHz grade with its macros' clocks gated
# Release 2.0's steps, and the macro clock gates' place in the tree.

source [file join [file dirname [info script]] grade_1ghz.tcl]

# Macro clock gates, by instance name: gate, gated net, macro clock pin
set ::macro_gates {}

# Sizes that a macro gate may take, smallest first
set ::macro_gate_sizes {ICGx2 ICGx3 ICGx4 ICGx5}


# Macro gates off the tree
# Each wrapper's gate drives its macro's clock pin straight. Left so, the
# tree builder would take the gate as a sink beside the macro, and no gate can
# drive the pin over its feed wire. The macro pin goes back on the gate's
# clock net here, so that the tree stage hangs it on the register tree with
# its own feed buffer as before, and the gate waits off the tree until
# macro_gates_after_feeds puts it in front of that feed buffer.
proc grade_macro_gates_before_tree {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
            set gated_net [$iterm getNet]
            set driver [net_driver $gated_net]
            if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
                error "grade: [$inst getName]/[[$iterm getMTerm] getName] has no clock gate"
            }
            set gate [$driver getInst]
            set clock_pin [$gate findITerm CLK]
            set root [$clock_pin getNet]
            $clock_pin disconnect
            $iterm disconnect
            $iterm connect $root
            dict set ::macro_gates [$gate getName] [list $gate $gated_net $iterm]
        }
    }
    puts "grade: [dict size $::macro_gates] macro clock gates taken off the tree"
}

# Macro gates in front of the feeds
# Each macro's feed buffer is fed from the input of a leaf buffer. Its gate
# goes one level up, on the input of that leaf's driver, and drives the feed
# buffer, so that the branch keeps its stage count: gate, feed buffer (and
# the return stacks' repeater), macro pin, in place of the leaf's driver, feed
# buffer and pin. The gate stands beside the driver, so its clock wire stays
# short, and is sized for the wire to the feed buffer, a size for each 10 um:
# with a size for each 20 um the output buffer's gates, 28 and 43 um from
# their feeds, made those macros the latest sinks in capture (349 ps).
proc grade_macro_gates_after_feeds {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    dict for {name entry} $::macro_gates {
        lassign $entry gate gated_net macro_pin
        set feed [net_driver [$macro_pin getNet]]
        if {$feed eq "" || ![string match clkbuf_macro_* [[$feed getInst] getName]]} {
            error "grade: no feed buffer drives [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"
        }
        set feed [$feed getInst]
        set feed_input [$feed findITerm A]
        set tap [$feed_input getNet]
        set leaf_driver [net_driver $tap]
        set upper ""
        if {$leaf_driver ne ""} {
            set driver_inst [$leaf_driver getInst]
            set master [[$driver_inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                set upper [$driver_inst findITerm A]
            } elseif {[regexp {^ICG} $master]} {
                set upper [$driver_inst findITerm CLK]
            }
        }
        if {$upper eq ""} {
            error "grade: the feed of $name taps a net with no buffer or gate driver"
        }
        [$gate findITerm CLK] connect [$upper getNet]
        $feed_input disconnect
        $feed_input connect $gated_net
        $gated_net setSigType CLOCK
        lassign [$driver_inst getLocation] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lassign [$feed getLocation] feed_x feed_y
        set distance [ord::dbu_to_microns [expr {abs($feed_x - $x) + abs($feed_y - $y)}]]
        set size [lindex $::macro_gate_sizes [expr {min(3, int($distance / 10.0))}]]
        $gate swapMaster [$db findMaster ${size}_ASAP7_75t_L]
        puts [format "grade: %s on the input of %s, %.1f um from feed %s, %s" $name [$driver_inst getName] \
            $distance [$feed getName] $size]
    }
    global_connect
}

# Macro gates held
# No later repair may resize a macro gate, which must stay a plain ICGx2 to
# ICGx5. The ECO stages, which run without the tree stage's list, know the
# macro gates by this hold.
proc grade_after_clock_slew {} {
    dict for {name entry} $::macro_gates {
        [lindex $entry 0] setDoNotTouch 1
    }
    puts "grade: [dict size $::macro_gates] macro gates held at their size"
}

# Clock-path slew on the routed wires
# The formatter's gated branches have leaf buffers up to 67 um apart, and the
# first routed layout gave 45 to 56 ps at nine of their inputs, where the
# tree stage's estimate had them at 26 to 43 ps: on the routed wires the
# estimate is no guide there, and neither were the global routes, which price
# clock nets on M6 and M7 alone and flagged 82 drivers (twins made from those
# broke the root). Wide wires on those trunks doubled their slew. So release
# 2.1 takes three ECO stages, and each reads the extracted wires: a clock
# buffer under BUFx16f with a pin over 43 ps is raised a size; a larger one,
# whose wire rather than drive is at fault, gets a twin beside it, fed from
# the same net, which takes over the farther half of its loads, so the branch
# keeps its stage count; a buffer left with one far load moves halfway to it;
# and a register clock gate is raised a size. A twin placed halfway to its
# loads lengthened the gate's own net above it past the limit. Each stage
# mends what the one before left or moved.
proc grade_twin_buffer {buffer name loads location} {
    set block [ord::get_db_block]
    set twin [odb::dbInst_create $block [$buffer getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    # A macro gate's clock pin moves too, though the gate is held at its size.
    foreach load $loads {
        set held [[$load getInst] isDoNotTouch]
        [$load getInst] setDoNotTouch 0
        $load disconnect
        $load connect $net
        [$load getInst] setDoNotTouch $held
    }
    [$twin findITerm A] connect [[$buffer findITerm A] getNet]
    [$twin findITerm Y] connect $net
    $twin setLocation {*}$location
    $twin setPlacementStatus PLACED
}

proc grade_eco_clock_check {} {
    set block [ord::get_db_block]
    set_max_transition 43 -clock_path [all_clocks]
    with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
    set_max_transition 45 -clock_path [all_clocks]
    set ::eco_clock_drivers {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
        set driver [net_driver [$iterm getNet]]
        if {$driver ne ""} { dict set ::eco_clock_drivers [[$driver getInst] getName] [$driver getInst] }
    }
    set ::eco_clock_fixes [dict size $::eco_clock_drivers]
    puts "grade: $::eco_clock_fixes clock drivers with a pin over 43 ps on the routed wires"
}

proc grade_eco_clock_slew {} {
    set db [ord::get_db]
    set buffer_sizes {2 3 4 6f 8 10 12f 16f 24}
    set gate_sizes {ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
    dict for {name inst} $::eco_clock_drivers {
        set master [[$inst getMaster] getName]
        if {[regexp {^(ICGx[0-9p]+(?:DC)?)_ASAP7_75t_(.*)$} $master -> size vt]} {
            set next [lindex $gate_sizes [expr {[lsearch -exact $gate_sizes $size] + 1}]]
            if {[string match u_occ_* $name] || [dict exists $::macro_gates $name] || [$inst isDoNotTouch] || $next eq ""} {
                puts "grade: $name ($master) left as it is"
                continue
            }
            $inst swapMaster [$db findMaster ${next}_ASAP7_75t_$vt]
            puts "grade: $name raised to $next"
            continue
        }
        if {![regexp {^BUFx([0-9]+f?)_ASAP7_75t_(.*)$} $master -> size vt]} {
            puts "grade: $name ($master) left as it is"
            continue
        }
        if {[lsearch -exact $buffer_sizes $size] < [lsearch -exact $buffer_sizes 16f]} {
            set next [lindex $buffer_sizes [expr {[lsearch -exact $buffer_sizes $size] + 1}]]
            $inst swapMaster [$db findMaster BUFx${next}_ASAP7_75t_$vt]
            puts "grade: $name raised to BUFx$next"
            continue
        }
        set net [[$inst findITerm Y] getNet]
        set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        if {[llength $loads] == 1} {
            lassign [$inst getLocation] x y
            lassign [[lindex $loads 0] getAvgXY] found load_x load_y
            $inst setLocation [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}]
            puts "grade: $name drives one pin, moved halfway to it"
            continue
        }
        set box [$net getTermBBox]
        set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
        set placed [lsort -integer -index $axis [lmap load $loads { list $load {*}[lrange [$load getAvgXY] 1 2] }]]
        lassign [$inst getLocation] x y
        set half [expr {[llength $placed] / 2}]
        set groups [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]]
        set centres [lmap group $groups {
            list [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / double([llength $group]))}] \
                [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / double([llength $group]))}]
        }]
        set distances [lmap centre $centres { expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)} }]
        set far [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
        set twin_name ${name}_twin
        while {[[ord::get_db_block] findInst $twin_name] ne "NULL"} { append twin_name _ }
        grade_twin_buffer $inst $twin_name [lmap entry [lindex $groups $far] { lindex $entry 0 }] [list $x $y]
        puts "grade: $name, [llength [lindex $groups $far]] of its [llength $loads] loads moved to a twin"
    }
    global_connect
}

# Far loads on gated branches
# Some of the formatter's return-entry registers stand west of the corridor,
# so a return entry's gated branch can reach a leaf 60 um from its gate.
# The stages above give such a buffer a twin beside it, then a twin of the
# twin, and only then move one halfway, so the last stage was still mending
# these wires. In release 3.0 it moved the second twin of return entry 5's
# branch 30 um towards its leaf, which took the leaf's pin from 50.9 to
# 18.4 ps but raised the gate's own net, left to no later stage, to 49.9 ps
# (45.8 ps with the gate one size up). In release 2.2 the same branch has a
# leaf in the east port strip, 73 um from its gate west of the corridor, and
# three twins beside the root left its pin at 58.3 ps. On a branch under a
# register clock gate, the stages therefore give the loads over the stage's
# 43 ps, when their centre stands more than 40 um away (the feed rule's
# distance), a twin halfway to them, and a buffer with one far load moves
# halfway as before. Either lengthens the gate's net by the move, so the gate
# is raised in the same stage by a size for each 10 um of it, as the macro
# gates are sized for their wires.
rename grade_eco_clock_slew release_2_1_eco_clock_slew
proc grade_eco_clock_slew {} {
    set db [ord::get_db]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set gate_sizes {ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
    set gates [dict create]
    set done {}
    dict for {name inst} $::eco_clock_drivers {
        if {![regexp {^BUFx(16f|24)_} [[$inst getMaster] getName]]} continue
        set upper [net_driver [[$inst findITerm A] getNet]]
        if {$upper eq ""} continue
        set gate [$upper getInst]
        set gate_name [$gate getName]
        if {[string match u_occ_* $gate_name] || [dict exists $::macro_gates $gate_name] || [$gate isDoNotTouch]
            || [dict exists $::eco_clock_drivers $gate_name] || ![regexp {^ICGx} [[$gate getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        lassign [$inst getLocation] x y
        if {[llength $loads] == 1} {
            lassign [[lindex $loads 0] getAvgXY] found load_x load_y
            set move [expr {(abs($load_x - $x) + abs($load_y - $y)) / 2.0 / $dbu}]
        } else {
            # The loads whose pins are over the stage's 43 ps
            set far_group {}
            foreach load $loads {
                set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                if {$pin eq ""} continue
                if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 43.0} {
                    lappend far_group [list $load {*}[lrange [$load getAvgXY] 1 2]]
                }
            }
            if {![llength $far_group] || [llength $far_group] == [llength $loads]} continue
            set centre_x [expr {round([tcl::mathop::+ {*}[lmap entry $far_group { lindex $entry 1 }]] / double([llength $far_group]))}]
            set centre_y [expr {round([tcl::mathop::+ {*}[lmap entry $far_group { lindex $entry 2 }]] / double([llength $far_group]))}]
            set far_centre [list $centre_x $centre_y]
            set far_distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
            if {$far_distance <= 40.0 * $dbu} continue
            set twin_name ${name}_twin
            while {[[ord::get_db_block] findInst $twin_name] ne "NULL"} { append twin_name _ }
            lassign $far_centre centre_x centre_y
            grade_twin_buffer $inst $twin_name [lmap entry $far_group { lindex $entry 0 }] \
                [list [expr {($x + $centre_x) / 2}] [expr {($y + $centre_y) / 2}]]
            lappend done $name
            set move [expr {$far_distance / 2.0 / $dbu}]
            puts [format "grade: %s, %d of its %d loads moved to a twin %.1f um towards them" $name \
                [llength $far_group] [llength $loads] $move]
        }
        dict set gates $gate_name [list $gate [expr {max(1, round($move / 10.0))}] $move]
    }
    foreach name $done { dict unset ::eco_clock_drivers $name }
    release_2_1_eco_clock_slew
    dict for {name entry} $gates {
        lassign $entry gate steps move
        regexp {^(ICGx[0-9p]+(?:DC)?)_ASAP7_75t_(.*)$} [[$gate getMaster] getName] -> size vt
        set index [expr {min([lsearch -exact $gate_sizes $size] + $steps, [llength $gate_sizes] - 1)}]
        set next [lindex $gate_sizes $index]
        if {$next eq $size} {
            puts "grade: $name, above a buffer moved [format %.1f $move] um, is the largest gate already"
            continue
        }
        $gate swapMaster [$db findMaster ${next}_ASAP7_75t_$vt]
        puts "grade: $name raised to $next, above a buffer moved [format %.1f $move] um"
    }
}
