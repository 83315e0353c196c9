# OCC of clk_core at the die centre
# Left free, global placement pulls the OCC to the test pins on the west edge,
# 200 um from the centre of its tree. Its clock cells, window flops and the
# gates that serve only them are placed in the rows nearest the die centre
# here and held there through global placement. The programming flops stay
# free, since they lead scan chain 1 from the west edge. The clock gate and the
# test clock's OR take the sizes that the clock tree needs, so that their
# places stay legal.

set block [ord::get_db_block]
set db [ord::get_db]

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Cells of the OCC, and the gates whose outputs reach only them
set occ {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_occ_core.* $name] && ![string match u_occ_core.prog* $name]} {
        dict set occ $name $inst
    }
}
set growing 1
while {$growing} {
    set growing 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[dict exists $occ [$inst getName]] || [$master isBlock] || [$master isSequential]} continue
        set output [output_of $inst]
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        set inside [expr {![llength [$net getBTerms]]}]
        foreach load [$net getITerms] {
            if {$load ne $output && ![dict exists $occ [[$load getInst] getName]]} { set inside 0 }
        }
        if {$inside} {
            dict set occ [$inst getName] $inst
            set growing 1
        }
    }
}

# Clock cell sizes
[$block findInst u_occ_core.u_gate.u_cell] swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
foreach iterm [[$block findNet u_occ_core.test_clk] getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getInst] swapMaster [$db findMaster AO21x2_ASAP7_75t_SL] }
}

# Rows nearest the centre, with what already stands in them
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $centre_x || [$box xMax] < $centre_x} continue
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}] $row]
}
set rows [lmap entry [lrange [lsort -integer -index 0 $rows] 0 5] { lindex $entry 1 }]
set taken {}
foreach row $rows {
    set box [$row getBBox]
    set spans {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
        lappend spans [list [$cell xMin] [$cell xMax]]
    }
    dict set taken [$row getName] $spans
}

# Each cell, widest first, at the free place nearest the centre
set site_width [[[lindex $rows 0] getSite] getWidth]
set farthest 0
set cells [lsort -integer -decreasing -index 0 [lmap inst [dict values $occ] {
    list [[$inst getMaster] getWidth] $inst }]]
foreach entry $cells {
    lassign $entry width inst
    set best ""
    set best_distance Inf
    foreach row $rows {
        set box [$row getBBox]
        set row_y [$box yMin]
        set spans [dict get $taken [$row getName]]
        set first [expr {$centre_x - [$box xMin] - $width / 2}]
        set first [expr {[$box xMin] + $site_width * round(double($first) / $site_width)}]
        for {set step 0} {$step < 400} {incr step} {
            set offset [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1) * $site_width}]
            set x [expr {$first + $offset}]
            if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
            set clear 1
            foreach span $spans {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set clear 0; break }
            }
            if {!$clear} continue
            set distance [expr {abs($x + $width / 2 - $centre_x) + abs($row_y - $centre_y)}]
            if {$distance < $best_distance} {
                set best [list $row $x]
                set best_distance $distance
            }
            break
        }
    }
    if {$best eq ""} { error "occ_place: no room near the die centre for [$inst getName]" }
    lassign $best row x
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    dict lappend taken [$row getName] [list $x [expr {$x + $width}]]
    set farthest [expr {max($farthest, $best_distance)}]
}
puts [format "occ_place: %d cells of the clk_core OCC placed within %.1f um of the die centre" \
    [dict size $occ] [ord::dbu_to_microns [expr {int($farthest)}]]]
