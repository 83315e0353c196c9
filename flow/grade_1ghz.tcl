# Flow steps of the 1 GHz grade (release 2.0)
# The stages call each grade_STEP procedure defined here at a fixed point
# (flow_hook in setup.tcl); releases 1.1 and 1.2 define none, so their layouts
# stay as they were.

# Capture-write bus stages
# Stage 1 goes to the north end of the corridor, beside the cap_in pins, and
# stage 2 to the south end, beside the cap_out pins, so that the north-south
# run falls between the stages, which have the whole cycle for it. Left to the
# placer, the stages spread along the corridor, and with 282 ps left inside
# for cap_out at 1 GHz, a stage-2 register in the north half misses by about
# 130 ps. Each end region is as wide as the corridor and 16 um deep, which
# holds its 264 scan flops at about 30% of its area. A flow that sets
# ::bus_pin_strip_um stops each region that far short of the corridor's end,
# leaving a strip beside the bus pins for their port cells (release 3.0); the
# 1 GHz grades set none, and their regions reach the ends.
proc grade_before_global_placement {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set corridor ""
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
            set corridor [$blockage getBBox]
        }
    }
    if {$corridor eq ""} {
        error "grade: no corridor blockage to place the bus stages in"
    }
    set depth [expr {round(16.0 * $dbu)}]
    set strip [expr {[info exists ::bus_pin_strip_um] ? round($::bus_pin_strip_um * $dbu) : 0}]
    set ends [list stage1 [expr {[$corridor yMax] - $strip - $depth}] [expr {[$corridor yMax] - $strip}] \
        stage2 [expr {[$corridor yMin] + $strip}] [expr {[$corridor yMin] + $strip + $depth}]]
    foreach {stage y0 y1} $ends {
        set region [odb::dbRegion_create $block bus_$stage]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [$corridor xMin] $y0 [$corridor xMax] $y1
        set group [odb::dbGroup_create $region bus_$stage]
        set count 0
        foreach inst [$block getInsts] {
            if {[string match u_pass_through.${stage}_* [$inst getName]]} {
                $group addInst $inst
                incr count
            }
        }
        puts [format "grade: %d %s registers held to y %.2f to %.2f um in the corridor" $count $stage \
            [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
    }
}

# Pins of release 1.2
# The grade drops into release 1.2's place, so every pin takes the layer and
# rectangle that release 1.2's final layout gives it, from the table written
# from that layout, instead of the pin placer's choice for this netlist.
proc grade_pins {} {
    table_pins {}
}

# Pins from the table, each moved by its edge's shift in um (shifts: a dict of
# edge to {dx dy}; an edge that it lacks stays)
proc table_pins {shifts} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set table [open $::env(FLOW_PIN_TABLE)]
    set count 0
    while {[gets $table line] >= 0} {
        if {[string match #* $line] || [string match port,* $line]} continue
        lassign [split $line ,] port direction side layer x y x0 y0 x1 y1
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "grade: the pin table names $port, which the netlist lacks"
        }
        lassign [expr {[dict exists $shifts $side] ? [dict get $shifts $side] : {0 0}}] dx dy
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] shift [list $dx $dy $dx $dy] {
            expr {round(($value + $shift) * $dbu)} }]
        $bpin setPlacementStatus FIRM
        incr count
    }
    close $table
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
            error "grade: [$bterm getName] has no row in the pin table"
        }
    }
    puts "grade: $count pins set from $::env(FLOW_PIN_TABLE)"
}

# Clock drivers over the slew limit
# At 1 GHz repair leaves more registers behind some gates, and a lane's parse
# gate (ICGx4, the size the tree stage gives every gate of more than four
# registers) drove its leaf buffers at 47.8 ps on the routed layout, over the
# 45 ps limit; the stage's own passes size only buffers, and only those over
# 40 ps on the estimate, which left a buffer into the packer's slot gates at
# 45.3 ps once routed. Every clock driver, gate or buffer, with a pin over
# 37 ps on the estimate is raised a size at a time.
proc grade_clock_slew {} {
    grade_clock_drivers 37
    grade_clock_feeds
}

proc grade_clock_drivers {limit} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set gate_sizes {ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
    set buffer_sizes {2 3 4 6f 8 10 12f 16f 24}
    set_max_transition $limit -clock_path [all_clocks]
    for {set pass 1} {$pass <= 4} {incr pass} {
        estimate_parasitics -placement
        with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
        set drivers {}
        foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
            set driver [net_driver [$iterm getNet]]
            if {$driver ne ""} { dict set drivers [[$driver getInst] getName] [$driver getInst] }
        }
        set sized 0
        dict for {name inst} $drivers {
            set master [[$inst getMaster] getName]
            if {[regexp {^(ICGx[0-9p]+(?:DC)?)_ASAP7_75t_(.*)$} $master -> size vt]} {
                set sizes $gate_sizes
                if {[info exists ::macro_gates] && [dict exists $::macro_gates $name]} {
                    set sizes $::macro_gate_sizes
                }
                set next [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]
                set next_master ${next}_ASAP7_75t_$vt
            } elseif {[regexp {^BUFx([0-9]+f?)_ASAP7_75t_(.*)$} $master -> size vt]} {
                set next [lindex $buffer_sizes [expr {[lsearch -exact $buffer_sizes $size] + 1}]]
                set next_master BUFx${next}_ASAP7_75t_$vt
            } else {
                continue
            }
            if {$next eq ""} continue
            $inst swapMaster [$db findMaster $next_master]
            puts "grade: $name raised to $next_master"
            incr sized
        }
        puts "grade: clock slew pass $pass, [dict size $drivers] drivers over $limit ps, $sized raised"
        if {!$sized} break
    }
    set_max_transition 40 -clock_path [all_clocks]
}

proc grade_clock_feeds {} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # The SRAM clock pins lie on the macros' edges, and the routed wire from
    # each pin's own feed buffer goes round the macro: a return-stack feed
    # 33 um from its pin reached 46.1 ps routed where the estimate had it under
    # 35. Feed buffers over 25 um from their pin, or with the pin over 35 ps on
    # the estimate, are raised a size.
    # The feeds are first made legal, since a halfway point inside a macro
    # row can put the buffer well away from both ends.
    detailed_placement
    set feed_sizes {12f 16f 24}
    set_max_transition 35 -clock_path [all_clocks]
    estimate_parasitics -placement
    with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
    set feeds {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver [net_driver [$iterm getNet]]
        if {$driver ne "" && [string match clkbuf_macro_* [[$driver getInst] getName]]} {
            dict set feeds [[$driver getInst] getName] [$driver getInst]
        }
    }
    foreach inst [$block getInsts] {
        if {![string match clkbuf_macro_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {[ord::dbu_to_microns [expr {abs($pin_x - $x) + abs($pin_y - $y)}]] > 25.0} {
                dict set feeds [$inst getName] $inst
            }
        }
    }
    dict for {name inst} $feeds {
        regexp {^BUFx([0-9]+f?)_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> size vt
        set next [lindex $feed_sizes [expr {[lsearch -exact $feed_sizes $size] + 1}]]
        if {$next eq ""} continue
        $inst swapMaster [$db findMaster BUFx${next}_ASAP7_75t_$vt]
        puts "grade: $name raised to BUFx$next"
    }

    # A feed still over 40 um from its pin (50 um of routed wire to a
    # return-stack macro gave 45.9 ps even from a BUFx24) gets a repeater
    # 10 um from the pin, toward the feed, which adds about 12 ps to that
    # macro's clock; the repair below the tree sees it. Halfway would put it
    # inside the next macro of the row.
    set repeaters 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_macro_* [$inst getName]] || [string match *_repeater [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set net [[$inst findITerm Y] getNet]
        set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        if {[llength $loads] != 1} continue
        lassign [[lindex $loads 0] getAvgXY] found pin_x pin_y
        set distance [ord::dbu_to_microns [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
        if {$distance <= 40.0} continue
        set share [expr {10.0 / $distance}]
        insert_clock_buffer BUFx16f_ASAP7_75t_SL [$inst getName]_repeater $net $loads \
            [list [expr {round($pin_x + $share * ($x - $pin_x))}] [expr {round($pin_y + $share * ($y - $pin_y))}]]
        puts [format "grade: %s, %.1f um from its pin, gets a repeater 10 um from the pin" [$inst getName] $distance]
        incr repeaters
    }
    if {$repeaters} {
        global_connect
    }
    set_max_transition 40 -clock_path [all_clocks]
}

# Setup on the global routes
# The formatter's packer completion into the output data registers (28
# levels, with long nets between the lanes' packers and the output buffer)
# read from -18 to -90 ps on the global routes between runs whose placement
# had it met, as the clock tree moved its ends by a few ps and the routes took
# detours. Setup is repaired once more on the global routes' wires, before
# their hold repair.
proc grade_global_route_repair {} {
    estimate_parasitics -global_routing
    repair_timing -setup -repair_tns 100
    estimate_parasitics -global_routing
}
