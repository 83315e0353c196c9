# Scan chains, stitched by location after global placement
# 32 chains of equal length. Chain 0 holds the clk_rx domain first, then a lockup
# latch on the clk_rx root, then clk_core flops; chains 1 to 31 hold clk_core
# flops only. Each OCC's programming flops lead its domain's first chain (chain 0
# for clk_rx, chain 1 for clk_core). Within a domain the flops are taken in
# serpentine order over 10 um bands, north to south. SDFH has only QN, so every
# link inverts; the chains shift inverted data, which the patterns allow for.

set block [ord::get_db_block]
set chain_count 32
set band_height 10.0
set programming_patterns {*u_occ_rx*prog* *u_occ_core*prog*}
set first_stage_patterns {*sync*stage1*}

proc pattern_hit {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Scan flops of each domain, with their places
set domains {rx {} core {}}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root in {clk_core clk_rx}} {
        set domain [expr {$root eq "clk_rx" ? "rx" : "core"}]
        lassign [$inst getLocation] x y
        dict lappend domains $domain [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
    }
}

# Serpentine order, programming flops first and in the order of their bits
proc serpentine {flops band_height programming_patterns} {
    set heads {}
    set keyed {}
    foreach flop $flops {
        lassign $flop x y inst
        if {[pattern_hit [$inst getName] $programming_patterns]} {
            lappend heads [list [$inst getName] $inst]
            continue
        }
        set band [expr {int($y / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list [expr {-$band}] $along $inst]
    }
    set ordered [lsort -index 0 -integer [lsort -index 1 -real $keyed]]
    return [concat [lmap entry [lsort -dictionary -index 0 $heads] { lindex $entry 1 }] \
                   [lmap entry $ordered { lindex $entry 2 }]]
}

set rx_flops [serpentine [dict get $domains rx] $band_height $programming_patterns]
set core_flops [serpentine [dict get $domains core] $band_height $programming_patterns]
set total [expr {[llength $rx_flops] + [llength $core_flops]}]
set length [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
proc chain_length {chain length longer} { expr {$chain < $longer ? $length + 1 : $length} }
if {[llength $rx_flops] > [chain_length 0 $length $longer]} {
    error "scan_stitch: [llength $rx_flops] clk_rx flops do not fit chain 0"
}

# Chain contents: chain 0 is clk_rx then clk_core; the clk_core programming flops
# then lead chain 1. Chains differ by one flop at most.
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

# A chain must not end on a synchronizer's first stage: swap such a tail with the
# nearest flop before it that is none.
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

# Wiring
proc port_of {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    return $bterm
}

# Removes a net that nothing reads any more, with the tie cell or buffers that
# drove it.
proc prune_net {block net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        if {[llength $loads]} return
        set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
        set next "NULL"
        foreach driver $drivers {
            set inst [$driver getInst]
            if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} return
            set input [$inst findITerm A]
            if {$input ne "NULL"} { set next [$input getNet] }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set inverter_master [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    if {![llength $flops]} continue
    set scan_in [port_of $block "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set previous_domain ""
    foreach inst $flops {
        set domain [expr {[lsearch -exact $rx_flops $inst] >= 0 ? "rx" : "core"}]
        if {$previous_domain eq "rx" && $domain eq "core"} {
            # Lockup latch: transparent while the clk_rx root is low, so the
            # first clk_core flop samples the last clk_rx value a half cycle late.
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$last_rx findITerm CLK] getNet]
            set latch_net [odb::dbNet_create $block scan_lockup_${chain}_q]
            [$latch findITerm Q] connect $latch_net
            lassign [$last_rx getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            set previous $latch_net
        }
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$domain eq "rx"} { set last_rx $inst }
        set previous_domain $domain

        # The OCC's programming bits shift as the RTL has them, bit 0 into bit
        # 1 unchanged, so the tester's programming table holds on the netlist.
        # An inverter on that link undoes the scan flop's QN.
        set name [$inst getName]
        if {[pattern_hit $name $programming_patterns] && [regexp {prog[^0-9]*0[^0-9]} $name]} {
            lassign [$inst getLocation] x y
            set inverter [odb::dbInst_create $block $inverter_master scan_prog_inv_$chain]
            [$inverter findITerm A] connect $previous
            set previous [odb::dbNet_create $block scan_prog_inv_${chain}_y]
            [$inverter findITerm Y] connect $previous
            $inverter setLocation $x $y
            $inverter setPlacementStatus PLACED
        }
    }

    # The port's old net is the RTL's constant; the chain's tail drives it now.
    set scan_out [port_of $block "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    prune_net $block $old_net
}
global_connect

puts "scan_stitch: $chain_count chains of $length to [expr {$length + ($longer > 0)}] flops, [llength $rx_flops] on clk_rx, $total in all"
