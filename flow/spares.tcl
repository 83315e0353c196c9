# Spare cells for metal-only fixes
# A cluster of spare gates, a scan flop and a clock gate stands at each point of
# a grid over the core, four to a grid cell where the logic is dense. Clusters
# are fixed after global placement, so the logic keeps the places that it
# would have without them and legalization only makes room, and before the
# chains and the clock tree, which take the spare flops as sinks. Gate inputs are tied low by the
# cluster's own tie cell and outputs stay open. The spare flop's output gets a
# net, which the scan chain takes on.

set block [ord::get_db_block]
set db [ord::get_db]
set plan_file $::env(FLOW_OUT)/spare_plan.csv

# Grid
set columns 6
set rows 6
set dense_cells {{0 1} {0 2} {0 3} {1 4} {2 1} {2 2} {2 3} {2 4} {4 0} {4 1} {4 4} {4 5}}
set rx_box {10 80 27 123}

# Cluster, west to east in one row
set cluster_cells {
    inv INVx2 buf BUFx4 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2
    tielo TIELOx1 tiehi TIEHIx1
    xor2 XOR2x1 aoi21 AOI21x1 oai21 OAI21x1 icg ICGx1 flop SDFHx1
}
set vt_suffix _ASAP7_75t_L

set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set pitch_x [expr {[ord::dbu_to_microns [$core dx]] / $columns}]
set pitch_y [expr {[ord::dbu_to_microns [$core dy]] / $rows}]

# Grid points on a quarter-pitch lattice: index 4i+2 is a cell's centre, 4i+1
# and 4i+3 its quarter points.
set points {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        if {[list $column $row] in $dense_cells} {
            set offsets {1 3}
        } else {
            set offsets {2}
        }
        foreach dx $offsets {
            foreach dy $offsets {
                lappend points [list [expr {4 * $column + $dx}] [expr {4 * $row + $dy}]]
            }
        }
    }
}

# Free row pieces
# Rows stop at the macro halos, so only taps and the OCC cells, which are
# still held, take room inside them.
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_pieces {row taken} {
    set box [$row getBBox]
    set pieces {}
    set start [$box xMin]
    set used {}
    if {[dict exists $taken [$box yMin]]} { set used [dict get $taken [$box yMin]] }
    foreach span [lsort -integer -index 0 $used] {
        lassign $span low high
        if {$high <= $start || $low >= [$box xMax]} continue
        if {$low > $start} { lappend pieces [list $start $low] }
        set start [expr {max($start, $high)}]
    }
    if {$start < [$box xMax]} { lappend pieces [list $start [$box xMax]] }
    return $pieces
}

set cluster_width 0
foreach {kind master} $cluster_cells {
    incr cluster_width [[$db findMaster $master$vt_suffix] getWidth]
}

# Nearest free place for a cluster: the row piece and site closest to the point
proc nearest_place {x y width taken site_dbu} {
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set distance_y [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best ne "" && $distance_y >= [lindex $best 0]} continue
        set origin [lindex [$row getOrigin] 0]
        foreach piece [free_pieces $row $taken] {
            lassign $piece low high
            if {$high - $low < $width} continue
            set left [expr {min(max($x - $width / 2, $low), $high - $width)}]
            set left [expr {$origin + $site_dbu * int(ceil(double($left - $origin) / $site_dbu))}]
            if {$left + $width > $high} { incr left -$site_dbu }
            if {$left < $low} continue
            set distance [expr {$distance_y + abs($left + $width / 2 - $x)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $left [$box yMin] [$row getOrient]]
            }
        }
    }
    return $best
}

# Clock nets of the spare flops: the net that feeds the most scan flops of each
# domain straight from its OCC
set flop_count [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set root [clock_root $clock_pin]
    if {$root ni {clk_core clk_rx}} continue
    dict incr flop_count [list $root [[$clock_pin getNet] getName]]
}
set clock_net [dict create]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $flop_count] {
    lassign $key root net
    if {![dict exists $clock_net $root]} { dict set clock_net $root [$block findNet $net] }
}
set scan_enable [$block findNet scan_en]

# Clusters
set plan [open $plan_file w]
puts $plan "cluster,grid_x_um,grid_y_um,x_um,y_um,orient,clock,instance,cell"
set placed 0
set dropped {}
foreach point $points {
    lassign $point index_x index_y
    set grid_x [expr {$core_x + $index_x * $pitch_x / 4}]
    set grid_y [expr {$core_y + $index_y * $pitch_y / 4}]
    set place [nearest_place [ord::microns_to_dbu $grid_x] [ord::microns_to_dbu $grid_y] $cluster_width $taken $site_dbu]
    set reach [ord::microns_to_dbu [expr {min($pitch_x, $pitch_y) / 4}]]
    if {$place eq "" || [lindex $place 0] > $reach} {
        lappend dropped $point
        puts $plan [format "x%d_y%d,%.3f,%.3f,,,,,,dropped" $index_x $index_y $grid_x $grid_y]
        continue
    }
    lassign $place distance x y orient
    dict lappend taken $y [list $x [expr {$x + $cluster_width}]]

    set cluster x${index_x}_y${index_y}
    lassign $rx_box rx_low_x rx_low_y rx_high_x rx_high_y
    set x_um [ord::dbu_to_microns $x]
    set y_um [ord::dbu_to_microns $y]
    set clock [expr {$x_um >= $rx_low_x && $x_um <= $rx_high_x && $y_um >= $rx_low_y && $y_um <= $rx_high_y
        ? "clk_rx" : "clk_core"}]
    set tie_net [odb::dbNet_create $block spare_${cluster}_low]
    foreach {kind master_name} $cluster_cells {
        set master [$db findMaster $master_name$vt_suffix]
        set name spare_${cluster}_$kind
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts $plan [format "%s,%.3f,%.3f,%.3f,%.3f,%s,%s,%s,%s" $cluster $grid_x $grid_y \
            [ord::dbu_to_microns $x] $y_um $orient [expr {$kind eq "flop" ? $clock : ""}] $name $master_name$vt_suffix]
        incr x [$master getWidth]
        if {$kind eq "tielo"} {
            [$inst findITerm L] connect $tie_net
        } elseif {$kind eq "flop"} {
            [$inst findITerm D] connect $tie_net
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm CLK] connect [dict get $clock_net $clock]
            [$inst findITerm QN] connect [odb::dbNet_create $block ${name}_qn]
        } elseif {$kind ne "tiehi"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
        }
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
    }
    $tie_net setDoNotTouch 1
    incr placed
}
close $plan
global_connect

puts [format "spares: %d clusters of %d cells placed, %.2f um wide; dropped, no free row within a quarter pitch: %s" \
    $placed [expr {[llength $cluster_cells] / 2}] [ord::dbu_to_microns $cluster_width] $dropped]
