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
# holds its 264 scan flops at about 30% of its area.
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
    set ends [list stage1 [expr {[$corridor yMax] - $depth}] [$corridor yMax] \
        stage2 [$corridor yMin] [expr {[$corridor yMin] + $depth}]]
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
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {
            expr {round($value * $dbu)} }]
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

# Clock gates over the slew limit
# At 1 GHz repair leaves more registers behind some gates, and a lane's parse
# gate (ICGx4, the size the tree stage gives every gate of more than four
# registers) drove its leaf buffers at 47.8 ps on the routed layout, over the
# 45 ps limit; the stage's own passes size only buffers. A gate whose output
# net has a pin over 40 ps on the estimate is raised a size at a time.
proc grade_clock_slew {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set sizes {ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
    for {set pass 1} {$pass <= 3} {incr pass} {
        estimate_parasitics -placement
        with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
        set gates {}
        foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
            set driver [net_driver [$iterm getNet]]
            if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                dict set gates [[$driver getInst] getName] [$driver getInst]
            }
        }
        set sized 0
        dict for {name inst} $gates {
            regexp {^(ICGx[0-9p]+(?:DC)?)_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> size vt
            set next [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]
            if {$next eq ""} continue
            $inst swapMaster [$db findMaster ${next}_ASAP7_75t_$vt]
            puts "grade: $name raised to $next"
            incr sized
        }
        if {!$sized} break
    }
}
