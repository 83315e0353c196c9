# Scan chains reordered on the clock tree
# The chains were stitched by location before the tree existed, so most links
# joined flops on different leaves, and hold repair put a buffer or more on
# each. Here the flops are taken leaf by leaf, the leaves in serpentine order
# of their flops' centre over 20 um bands. Within a leaf the flops go from the
# latest clock to the earliest, so that each link captures no later than it
# launches. Taken by location alone, one link in six within a leaf still
# needed a hold buffer once routed, where the wire to a far flop had made its
# clock a few ps later. The chains keep their heads, lengths and
# rules (chain 0 with clk_rx, the lockup latch and then clk_core, the OCC
# programming bits first, no chain ending on a synchronizer's first stage).
# The links are wired anew, and buffers left without a load go.

set block [ord::get_db_block]
set chain_count 32
set leaf_band 20.0
set programming_patterns {*u_occ_rx*prog* *u_occ_core*prog*}
set first_stage_patterns {*sync*stage1*}

proc pattern_hit {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc sink_count {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - ([driver_of $net] ne "")}
}

# Buffers, and the inverter pairs that repair puts on long links
proc is_repeater {inst} {
    expr {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && ![string match scan_prog_inv_* [$inst getName]]}
}

proc is_scan_flop {inst} {
    regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

# Chain heads: the net that feeds the first SI after each scan_in port
proc head_net {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} { return $net }
            if {[is_repeater $inst]} { set next [[output_of $inst] getNet] }
        }
        if {$next eq ""} break
        set net $next
    }
    error "scan_reorder: no scan flop found behind scan_in\[$chain\]"
}

# Chain tails: the pin nearest scan_out that the chain's last flop feeds, past
# repeaters that serve the port alone
proc tail_sink {block chain} {
    set sink [$block findBTerm "scan_out\[$chain\]"]
    set net [$sink getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { error "scan_reorder: scan_out\[$chain\] has no driver" }
        set inst [$driver getInst]
        if {![is_repeater $inst] || [sink_count $net] != 1} { return $sink }
        set sink [$inst findITerm A]
        set net [$sink getNet]
    }
    error "scan_reorder: scan_out\[$chain\] is behind more than 16 buffers"
}

# Nets left without a load, with the repeaters that drove only them
proc prune_net {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [sink_count $net] == 0} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} return
        set inst [$driver getInst]
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Old heads and tails
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend heads [head_net $block $chain]
    lappend tails [tail_sink $block $chain]
}

# Scan flops of each domain, grouped by the net at their clock pin
set domains {rx {} core {}}
set leaves {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk_core clk_rx}} continue
    set domain [expr {$root eq "clk_rx" ? "rx" : "core"}]
    dict lappend domains $domain $inst
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc leaf_order {flops band programming_patterns} {
    set heads {}
    set groups {}
    foreach inst $flops {
        if {[pattern_hit [$inst getName] $programming_patterns]} {
            lappend heads [list [$inst getName] $inst]
            continue
        }
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }

    # Leaves in serpentine order of their centres
    set keyed {}
    dict for {leaf members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [location $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        set row [expr {int($y / $band)}]
        lappend keyed [list [expr {-$row}] [expr {$row % 2 ? -$x : $x}] $leaf]
    }
    set ordered [lmap entry [lsort -dictionary -index 0 $heads] { lindex $entry 1 }]
    lassign [location [lindex $ordered end]] last_x last_y
    foreach entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
        set members [dict get $groups [lindex $entry 2]]

        # Latest clock first, in 3 ps steps, and the nearest flop first within
        # a step
        set steps {}
        foreach inst $members {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
            if {$pin eq ""} { error "scan_reorder: no clock pin found for [$inst getName]" }
            set arrival [get_property $pin arrival_max_rise]
            dict lappend steps [expr {-int(floor($arrival / 3.0))}] $inst
        }
        foreach step [lsort -integer [dict keys $steps]] {
            set members [dict get $steps $step]
            while {[llength $members]} {
                set best 0
                set best_distance Inf
                set index 0
                foreach inst $members {
                    lassign [location $inst] x y
                    set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
                    if {$distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                    incr index
                }
                set inst [lindex $members $best]
                set members [lreplace $members $best $best]
                lappend ordered $inst
                lassign [location $inst] last_x last_y
            }
        }
    }
    return $ordered
}

estimate_parasitics -placement
set rx_flops [leaf_order [dict get $domains rx] $leaf_band $programming_patterns]
set core_flops [leaf_order [dict get $domains core] $leaf_band $programming_patterns]
set total [expr {[llength $rx_flops] + [llength $core_flops]}]
set length [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
proc chain_length {chain length longer} { expr {$chain < $longer ? $length + 1 : $length} }

# Chain contents as at the stitch: chain 0 is clk_rx then clk_core, and the
# clk_core programming bits lead chain 1.
set core_programming {}
set core_rest {}
foreach inst $core_flops {
    if {[pattern_hit [$inst getName] $programming_patterns]} {
        lappend core_programming $inst
    } else {
        lappend core_rest $inst
    }
}
set fill [expr {[chain_length 0 $length $longer] - [llength $rx_flops]}]
set chains [list [concat $rx_flops [lrange $core_rest 0 [expr {$fill - 1}]]]]
set core_rest [concat $core_programming [lrange $core_rest $fill end]]
for {set chain 1} {$chain < $chain_count} {incr chain} {
    set size [chain_length $chain $length $longer]
    lappend chains [lrange $core_rest 0 [expr {$size - 1}]]
    set core_rest [lrange $core_rest $size end]
}

set checked {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    for {set at $last} {$at > 0 && [pattern_hit [[lindex $chain $at] getName] $first_stage_patterns]} {incr at -1} {}
    if {$at != $last} {
        set tail [lindex $chain $last]
        set chain [lreplace $chain $last $last [lindex $chain $at]]
        set chain [lreplace $chain $at $at $tail]
    }
    lappend checked $chain
}
set chains $checked

# The net that a flop passes on: its QN, or the programming inverter's output
# after bit 0 of an OCC
proc source_net {inst} {
    set net [[$inst findITerm QN] getNet]
    foreach iterm [$net getITerms] {
        if {[string match scan_prog_inv_* [[$iterm getInst] getName]] && ![$iterm isOutputSignal]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# Wiring
set latch [$block findInst scan_lockup_0]
set rewired 0
set dropped {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [lindex $heads $chain]
    set previous_domain ""
    foreach inst [lindex $chains $chain] {
        set domain [expr {[lsearch -exact $rx_flops $inst] >= 0 ? "rx" : "core"}]
        if {$previous_domain eq "rx" && $domain eq "core"} {
            set data [$latch findITerm D]
            lappend dropped [[$data getNet] getName]
            $data disconnect
            $data connect $previous
            set clock_pin [$latch findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect [[$last_rx findITerm CLK] getNet]
            $latch setLocation {*}[$last_rx getLocation]
            set previous [[$latch findITerm Q] getNet]
        }
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne $previous} {
            lappend dropped [[$scan_input getNet] getName]
            $scan_input disconnect
            $scan_input connect $previous
            incr rewired
        }
        set previous [source_net $inst]
        if {$domain eq "rx"} { set last_rx $inst }
        set previous_domain $domain
    }
    set sink [lindex $tails $chain]
    if {[$sink getNet] ne $previous} {
        lappend dropped [[$sink getNet] getName]
        $sink disconnect
        $sink connect $previous
    }
}
foreach name [lsort -unique $dropped] {
    prune_net [$block findNet $name]
}

# Every scan flop is on exactly one chain
set placed 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} { error "scan_reorder: [$inst getName] has no scan input" }
    incr placed
}
if {$placed != $total} { error "scan_reorder: $placed scan flops, $total on chains" }
puts "scan_reorder: $rewired of $total scan inputs rewired, [llength $rx_flops] on clk_rx, chains of $length to [expr {$length + ($longer > 0)}]"
