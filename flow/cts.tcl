# Clock tree stage: trees, post-tree repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(FLOW_OUT)/reports
file mkdir $report_dir
set started [clock seconds]

proc elapsed {label} {
    puts [format "cts: %s done at %d s" $label [expr {[clock seconds] - $::started}]]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Clock buffers added by hand
proc insert_clock_buffer {master name driver_net loads location} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Clock gate sizes
# The kit's ICGx1 is too weak to drive a subtree, which then needs a level
# more than the free branches, and every branch waits for it. Gates of more
# than four registers become ICGx4, as do the OCCs' gates, whose OR is sized
# up too for the capture path. Together this took about 40 ps off insertion.
set gate_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set fanout [expr {[llength [$gated_net getITerms]] - 1}]
    if {$fanout <= 4 && ![string match u_occ_* [$inst getName]]} continue
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
    incr gate_count
}
foreach occ_name {u_occ_core u_occ_rx} {
    foreach iterm [[$block findNet $occ_name.test_clk] getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getInst] swapMaster [$db findMaster AO21x2_ASAP7_75t_SL] }
    }
}
puts "cts: $gate_count clock gates raised to ICGx4"

# Clock wire values
# The tree is priced with M5 and M6 values in place of the kit's 51 ohm/um.
# Note that the routed leaves run mostly on M3 and M4, so the routed tree
# comes out about 15 ps later than this estimate.
set_wire_rc -clock -layers {M6 M5}
set_routing_layers -signal M2-M7 -clock M6-M7
estimate_parasitics -placement

flow_hook macro_gates_before_tree

# SRAM clock pins off the tree
# The tree builder balances macros on a tree of their own, and with them on it
# every register came 40 ps later. Their clock pins are taken off here and
# hung on the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        lappend macro_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
elapsed "preparation"

# Trees
# SLVT buffers save about 40 ps of insertion against LVT. The builder balances
# the branches behind clock gates against the free ones, but the gated
# branches have two more stages, and with 60 ps of slew the latest of them
# reached 363 ps in capture. Held to 45 ps, every stage is quicker and capture
# came to 341 ps at most with 49 ps of skew, for the same area. At 40 ps an
# outlying gated branch reached 360 ps again.
set clock_buffers {}
foreach size {4 6f 8 10 12f 16f 24} { lappend clock_buffers BUFx${size}_ASAP7_75t_SL }
set_max_transition 45 -clock_path [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -apply_ndr none
report_cts -out_file $report_dir/cts.txt

# clk_core root drivers
# The builder drives the 90 um from the east pin to the OCC at the die centre
# with three buffers, 85 ps in all. They give way to a BUFx24 at the pin on a
# wire of 0.16 um on M6 and M7 (rule clock_root below) and a BUFx16f three
# quarters of the way to the OCC. The BUFx24 alone left 46 to 49 ps of slew at
# the OCC, on the wide wire or the trunk's thin one. A second buffer halfway
# added 20 ps of insertion, and one BUFx24 halfway left 81 ps at the pin,
# which the input's BUFx2 drives.
set root_buffers {}
set root_loads {}
set pending [list [[$block findBTerm clk_core] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend root_buffers $inst
            lappend pending [[output_of $inst] getNet]
        } else {
            lappend root_loads $iterm
        }
    }
}
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_master [$db findMaster BUFx24_ASAP7_75t_SL]
set core [$block getCoreArea]
set pin_x [expr {[$core xMax] - [$root_master getWidth]}]
set occ_x [[[$block findInst u_occ_core.u_mux.u_cell] getBBox] xMax]
set repeater [insert_clock_buffer BUFx16f_ASAP7_75t_SL clkbuf_core_repeater [[$block findBTerm clk_core] getNet] \
    $root_loads [list [expr {round($pin_x - 0.75 * ($pin_x - $occ_x))}] [$pin_box yMin]]]
insert_clock_buffer BUFx24_ASAP7_75t_SL clkbuf_core_root [[$block findBTerm clk_core] getNet] \
    [list [$repeater findITerm A]] [list $pin_x [$pin_box yMin]]
foreach inst $root_buffers {
    set net [[output_of $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "cts: [llength $root_buffers] buffers from the clk_core pin replaced by two, driving [llength $root_loads] pins"
estimate_parasitics -placement
elapsed "clock_tree_synthesis"

# Rising-edge insertion at a pin, midway between early and late
proc midway {pin clock} {
    with_output_to_variable text [list report_arrival -scene ss -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc median_midway {pins clock} {
    set times [lsearch -all -inline -not -exact [lmap pin $pins { midway $pin $clock }] ""]
    set times [lsort -real $times]
    lindex $times [expr {[llength $times] / 2}]
}

# SRAM clock pins on the register tree
# Each macro gets a buffer of its own, fed from the input of a leaf buffer of
# its tree, so that the 25 fF pin stays off the tree's wire. The buffer stands
# halfway between the leaf and the pin: at the pin, the wire of up to 75 um
# to a return-stack macro took the slew at the leaves beside the feed to
# 60 ps.
# Of the leaves within 40 um (or 20 um beyond the nearest), the one whose
# output arrives nearest the tree's median is taken.
proc leaf_buffers {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                set next [[output_of $inst] getNet]
                lappend pending $next
                foreach load [$next getITerms] {
                    if {[[[$load getInst] getMaster] isSequential]} {
                        lappend leaves $inst
                        break
                    }
                }
            }
        }
    }
    return $leaves
}

proc arrival {inst} {
    get_property [get_pins [$inst getName]/Y] arrival_max_rise
}

set leaf_cache {}
foreach entry $macro_clocks {
    set root [lindex $entry 1]
    if {![dict exists $leaf_cache [$root getName]]} {
        dict set leaf_cache [$root getName] [leaf_buffers $root]
    }
}

set count 0
foreach entry $macro_clocks {
    lassign $entry iterm root
    set leaves [dict get $leaf_cache [$root getName]]
    set arrivals [lsort -real [lmap leaf $leaves { arrival $leaf }]]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set ranked {}
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        lappend ranked [list $distance [expr {abs([arrival $leaf] - $median)}] $leaf]
    }
    set ranked [lsort -real -index 0 $ranked]
    set radius [expr {max(40.0, [lindex $ranked 0 0] + 20.0)}]
    set near [lmap candidate $ranked { if {[lindex $candidate 0] > $radius} break; set candidate }]
    lassign [lindex [lsort -real -index 1 $near] 0] distance gap leaf
    lassign [$leaf getLocation] leaf_x leaf_y
    insert_clock_buffer BUFx12f_ASAP7_75t_SL clkbuf_macro_[incr count] [[$leaf findITerm A] getNet] \
        [list $iterm] [list [expr {round(($pin_x + $leaf_x) / 2)}] [expr {round(($pin_y + $leaf_y) / 2)}]]
    puts [format "cts: %s/%s fed beside %s, %.1f um away, %.1f ps from the median" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$leaf getName] $distance $gap]
}
global_connect
flow_hook macro_gates_after_feeds

# Samples of each tree's registers, the OCC window flops aside
set window_flops {}
set tree_pins {}
foreach clock {clk_core clk_rx} {
    set index 0
    dict set tree_pins $clock {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_occ_*.window* $name]} {
            dict lappend window_flops $clock [[$block findInst [file dirname $name]] findITerm CLK]
        } elseif {$clock eq "clk_rx" || [incr index] % 20 == 0} {
            dict lappend tree_pins $clock $pin
        }
    }
}

# clk_rx tree delayed to the clk_core tree
# In shift, scan_clk reaches both trees, and the clk_rx tree comes about
# 100 ps sooner. Buffers go in at the clk_rx OCC output until its median
# arrival is less than 10 ps ahead of the clk_core tree's, at most a buffer
# delay behind it.
set rx_root [$block findNet u_occ_rx.u_mux.clk_out]
set rx_mux [$block findInst u_occ_rx.u_mux.u_cell]
for {set stage 1} {$stage <= 12} {incr stage} {
    estimate_parasitics -placement
    set core_median [median_midway [dict get $tree_pins clk_core] scan_clk]
    set gap [expr {$core_median - [median_midway [dict get $tree_pins clk_rx] scan_clk]}]
    puts [format "cts: clk_rx tree %.1f ps ahead of clk_core in shift" $gap]
    if {$gap < 10.0} break
    set loads [lmap iterm [$rx_root getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    insert_clock_buffer BUFx4_ASAP7_75t_R clkbuf_rx_delay_$stage $rx_root $loads [$rx_mux getLocation]
}

# OCC window flops
# The window flops count on the raw clock, which the tree builder balanced
# against the functional path alone. They get buffers, about 23 ps each, until
# they are less than half a buffer ahead of the middle of their tree's
# functional and capture arrivals, so that they fit the tree in both modes.
# Stopped at 8 ps instead, the last buffer put them 14 ps past the middle, and
# 22 ps once routed, which set the functional skew of clk_core (63 ps).
foreach clock {clk_core clk_rx} {
    set flops [dict get $window_flops $clock]
    for {set stage 1} {$stage <= 12} {incr stage} {
        estimate_parasitics -placement
        set gap [expr {[median_midway [dict get $tree_pins $clock] $clock] - [median_midway [lmap iterm $flops {
            get_pins [[$iterm getInst] getName]/CLK }] $clock]}]
        puts [format "cts: %s window flops %.1f ps ahead of their tree" $clock $gap]
        if {$gap < 12.0} break
        set driver_net [[lindex $flops 0] getNet]
        insert_clock_buffer BUFx2_ASAP7_75t_R clkbuf_${clock}_window_$stage $driver_net $flops \
            [[[lindex $flops 0] getInst] getLocation]
    }
}
global_connect

# Gated branches
# The latest registers of clk_core in capture sit behind the packer slots'
# clock gates, whose branches have a gate and two buffer stages below a
# free branch's leaf. The first buffer behind each gate is raised to BUFx16f,
# which takes a few ps off every gated branch.
set gated_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_occ_* [$inst getName]]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    foreach load [$gated_net getITerms] {
        set buffer [$load getInst]
        if {$load eq [$inst findITerm GCLK] || ![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(.*)$} [[$buffer getMaster] getName] -> size vt]} continue
        if {$size >= 16} continue
        $buffer swapMaster [$db findMaster BUFx16f_ASAP7_75t_$vt]
        incr gated_count
    }
}
puts "cts: $gated_count buffers behind clock gates raised to BUFx16f"

# Clock-path slew
# The builder meets the 45 ps limit on its own tree, but the macro feeds and
# balancing buffers load some of its nets further. The driver of every clock
# net with a pin over 40 ps on the estimate is sized up a step at a time.
set buffer_sizes {2 3 4 6f 8 10 12f 16f 24}
set_max_transition 40 -clock_path [all_clocks]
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
        if {![regexp {^BUFx([0-9]+f?)_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> size vt]} continue
        set next [lindex $buffer_sizes [expr {[lsearch -exact $buffer_sizes $size] + 1}]]
        if {$next eq ""} continue
        $inst swapMaster [$db findMaster BUFx${next}_ASAP7_75t_$vt]
        incr sized
    }
    puts "cts: clock slew pass $pass, [dict size $drivers] drivers over 40 ps, $sized sized up"
    if {!$sized} break
}
flow_hook clock_slew
flow_hook after_clock_slew
set_max_transition 45 -clock_path [all_clocks]
detailed_placement
elapsed "macro and window balancing"

source [file join [file dirname [info script]] scan_reorder.tcl]
global_connect
detailed_placement
elapsed "scan chain order"

# Post-tree constraints
# The port budgets follow the tree's mean arrival, so the constraints are read
# again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Registers behind the input ports
# Port budgets count from the tree's mean arrival, and each sign-off mode
# picks its own reference register on the routed tree, which lay 11 ps from
# the one picked here. Routing then took 6 ps more from such a short path
# than the global route had shown. A chain head at scan_in missed hold in
# shift by 16 ps where the flow saw it met, so the registers fed from data
# inputs through buffers alone keep 20 ps more hold uncertainty in the flow.
set port_registers {}
set pending [lmap port [get_ports {scan_in[*] rx_* mark_* cap_in_* rec_ready}] {
    [$block findBTerm [get_name $port]] getNet }]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            dict set port_registers [$inst getName] 1
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            lappend pending [[output_of $inst] getNet]
        }
    }
}
set_clock_uncertainty -hold 28 [get_pins [lmap name [dict keys $port_registers] { string cat $name /CLK }]]
puts "cts: [dict size $port_registers] port registers keep 28 ps of hold uncertainty"

# SRAM inputs
# The SRAM views are typical only, and their 50 ps of hold is not scaled to
# the fast corner. Their inputs keep 12 ps more hold uncertainty in the flow,
# so that at least 10 ps stands at every SRAM pin at the fast corner.
set sram_clock_pins [lmap entry $macro_clocks {
    set iterm [lindex $entry 0]
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]
set_clock_uncertainty -hold 20 $sram_clock_pins
puts "cts: [llength $sram_clock_pins] SRAM clock pins keep 20 ps of hold uncertainty"
estimate_parasitics -placement
report_clock_latency > $report_dir/cts_latency_before_repair.txt
report_worst_slack -max
report_worst_slack -min

# Repair: setup at the slow corner, hold at both
repair_design
repair_timing -setup -repair_tns 100
flow_hook after_tree_repair
elapsed "setup repair"

# The kit's delay cells (HB*xp67) are barred with the other weak cells. Hold
# repair may use them, which took a quarter fewer cells than BUFx2 and BUFx4.
unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
# Left alone, hold repair also pads ends that meet hold narrowly. That put a
# delay cell on one scan link in six, most of them where the sign-off showed
# 10 ps and more without it. Only ends under a 4 ps margin are padded now.
repair_timing -hold -hold_margin 4 -hold_missed_only
elapsed "hold repair"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Trunk rule
# Clock nets that reach no register or macro form the trunk, routed on M6 and
# M7. The kit allows only 0.032, 0.16 um and wider on those layers, so a
# double-width rule is tapered back to 0.032 um by the router, and 0.16 um
# added 23 ps of insertion and 19 ps of skew to the routed tree, which was
# balanced on thin wires. The trunk keeps the least width at double spacing.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
set trunk_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] isBlock]} {
            set leaf 1
        }
    }
    if {$leaf || $driver eq ""} continue
    if {[$net getName] eq "clkbuf_core_root_net"} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
}
create_ndr -name clock_root -width {M6:M7 0.16} -spacing {M6:M7 *2}
assign_ndr -ndr clock_root -net clkbuf_core_root_net
puts "cts: $trunk_count trunk nets on the clock_trunk rule"

# Reports and database
report_cts -out_file $report_dir/cts_final.txt
report_clock_latency > $report_dir/cts_latency.txt
report_clock_skew > $report_dir/cts_skew.txt
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $report_dir/cts_setup.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded > $report_dir/cts_hold.txt
foreach {corner side} {ss max ss min ff min} {
    set worst [lmap path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
        sta::time_sta_ui [$path slack] }]
    puts [format "cts: %s at %s, worst slack %.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] $corner \
        [tcl::mathfunc::min {*}$worst]]
}
report_tns -max
report_tns -min
report_design_area
puts "cts: [llength [$block getInsts]] instances"
save_stage 4_cts
write_sdc $::env(FLOW_OUT)/4_cts.sdc
elapsed "clock tree stage"
