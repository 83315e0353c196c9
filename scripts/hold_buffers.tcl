# Hold buffers of a layout, counted by the end they serve

set ::env(FLOW_DB) $::env(HOLD_DB)
source [file join [file dirname [info script]] .. flow setup.tcl]
set block [ord::get_db_block]
set report_file $::env(HOLD_REPORT)
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "hold_buffers: $message"
}

# Copy with one broken buffer
# The check must refuse a layout in which a hold buffer drives nothing, so the
# test takes the first hold buffer by name and cuts its output net.
if {[info exists ::env(HOLD_BREAK)]} {
    set names {}
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} { lappend names [$inst getName] }
    }
    set names [lsort -dictionary $names]
    if {![llength $names]} {
        puts "hold_buffers: no hold buffer to disconnect"
        exit 1
    }
    set victim [$block findInst [lindex $names 0]]
    foreach iterm [$victim getITerms] {
        if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    write_db $::env(HOLD_BREAK)
    puts "disconnected [$victim getName]"
    exit
}

# Cell kinds
proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_delay_cell {inst} {
    regexp {^HB} [[$inst getMaster] getName]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc pin_name {iterm} {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

proc has_input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    return 0
}

# Source of a pin: the first cell or port behind it that is no buffer or
# inverter. Returns {port name}, {cell inst} or {none text}.
proc source_of {iterm} {
    set seen {}
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list none "[pin_name $iterm] is unconnected"] }
        if {[has_input_port $net]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
        set driver [net_driver $net]
        if {$driver eq ""} { return [list none "net [$net getName] has no driver"] }
        set inst [$driver getInst]
        if {[dict exists $seen [$inst getName]]} { return [list none "loop at [$inst getName]"] }
        dict set seen [$inst getName] 1
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return [list cell $inst] }
        set iterm [$inst findITerm A]
    }
}

# Real loads of a cell output, through buffers in series: iterms, or
# {port name} for an output port.
proc loads_of {inst} {
    set ends {}
    set pending [list $inst]
    set seen [dict create [$inst getName] 1]
    while {[llength $pending]} {
        set pending [lassign $pending cell]
        set output [output_of $cell]
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
            set load [$iterm getInst]
            if {[is_buffer $load] && ![[$load getMaster] isBlock]} {
                if {[dict exists $seen [$load getName]]} continue
                dict set seen [$load getName] 1
                lappend pending $load
            } else {
                lappend ends $iterm
            }
        }
    }
    return $ends
}

# Clock leaf net and domain of a register
proc leaf_net {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { return "" }
    [$clock_pin getNet] getName
}

set domain_cache [dict create]
proc domain_of {inst} {
    set leaf [leaf_net $inst]
    if {$leaf eq ""} { return "" }
    if {![dict exists $::domain_cache $leaf]} {
        dict set ::domain_cache $leaf [clock_root [$inst findITerm CLK]]
    }
    dict get $::domain_cache $leaf
}

# Launch domains of the registers in the fan-in cone of a pin. The cone stops
# at registers, macros and ports, and a cone too large to search fails.
proc cone_domains {iterm} {
    set domains {}
    set pending [list $iterm]
    set seen [dict create]
    while {[llength $pending] && [dict size $seen] < 20000} {
        set pending [lassign $pending pin]
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
            set domain [domain_of $inst]
            if {$domain ne "" && $domain ni $domains} { lappend domains $domain }
            continue
        }
        foreach input [$inst getITerms] {
            if {![$input isOutputSignal] && [$input getSigType] ni {POWER GROUND}} { lappend pending $input }
        }
    }
    if {[llength $pending]} { return -code error "fan-in cone of [pin_name $iterm] is over 20000 cells" }
    return $domains
}

# End classes
# Classes in the order of precedence: a buffer whose ends fall in several
# classes is counted under the first.
set classes {scan port sram crossing other}
set class_title {scan "scan links" port "port registers" sram "SRAM pins" crossing "crossings and synchronizers"
    other "other"}

# Returns {class detail} or {"" reason} for a pin that no class takes.
proc classify_end {end} {
    if {[lindex $end 0] eq "port"} { return [list other "output port"] }
    set inst [$end getInst]
    set master [$inst getMaster]
    set pin [[$end getMTerm] getName]
    set name [$inst getName]
    if {[$master isBlock]} { return [list sram [regsub {\[[0-9]+\]$} $pin {}]] }
    if {$pin eq "CLK" || [[$end getMTerm] getSigType] eq "CLOCK"} {
        return [list "" "[pin_name $end] is a clock pin"]
    }
    if {[regexp {^ICG} [$master getName]]} { return [list other "clock-gate $pin"] }
    if {![$master isSequential]} { return [list other "logic input ([regsub {_ASAP7.*} [$master getName] {}])"] }

    # Registers
    set source [source_of $end]
    if {[lindex $source 0] eq "none"} { return [list "" [lindex $source 1]] }
    if {$pin eq "SI"} {
        if {[lindex $source 0] eq "port"} { return [list port SI] }
        return [list scan [lindex $source 1]]
    }
    if {$pin eq "D" && [lindex $source 0] eq "port"} { return [list port D] }
    if {[string match *reset_sync* $name]} { return [list crossing "reset synchronizer $pin"] }
    if {$pin eq "D" && [string match *sync*stage1* $name]} { return [list crossing "synchronizer D"] }
    if {$pin eq "D"} {
        set domain [domain_of $inst]
        if {[catch {cone_domains $end} launches]} { return [list "" $launches] }
        foreach launch $launches {
            if {$launch in {clk_core clk_rx} && $domain in {clk_core clk_rx} && $launch ne $domain} {
                return [list crossing "$launch to $domain D"]
            }
        }
    }
    list other "register $pin"
}

# Hold cells
# The repair names the buffers it inserts hold*, in the ECO stage as well. It
# also resizes buffers that were there (input*, load_slew*) into delay cells,
# and those are counted apart.
set hold_cells {}
set inserted 0
set resized 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend hold_cells $inst
        incr inserted
    } elseif {[is_delay_cell $inst]} {
        lappend hold_cells $inst
        incr resized
    }
}
set registers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} { incr registers }
}
puts "hold_buffers: [llength [$block getInsts]] instances, $registers registers, $inserted hold buffers,\
    $resized delay cells resized in place"
if {$registers == 0} { fail "the layout has no registers, so it was not read" }

# Trace and classify
set end_class [dict create]
set end_detail [dict create]
set end_inst [dict create]
set end_buffers [dict create]
set end_resized [dict create]
set buffer_count [dict create]
set resized_count [dict create]
set mixed [dict create]
proc compare_classes {a b} {
    expr {[lsearch $::classes $a] - [lsearch $::classes $b]}
}
foreach class $classes {
    dict set buffer_count $class 0
    dict set resized_count $class 0
}
foreach inst $hold_cells {
    set name [$inst getName]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        fail "$name has no input net"
        continue
    }
    set output [output_of $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
        fail "$name has no output net"
        continue
    }
    set ends [loads_of $inst]
    if {![llength $ends]} {
        fail "$name drives no load"
        continue
    }
    set served {}
    set on_port_path [expr {[lindex [source_of $input] 0] eq "port"}]
    if {$on_port_path} { lappend served port }
    foreach end $ends {
        set key [expr {[lindex $end 0] eq "port" ? "port [lindex $end 1]" : [pin_name $end]}]
        if {![dict exists $end_class $key]} {
            lassign [classify_end $end] class detail
            if {$class eq ""} {
                fail "$name serves $key, which no class takes: $detail"
                continue
            }
            dict set end_class $key $class
            dict set end_detail $key $detail
            if {[lindex $end 0] ne "port"} { dict set end_inst $key [$end getInst] }
        }
        set class [dict get $end_class $key]
        if {$class ni $served} { lappend served $class }
        dict incr [expr {[string match hold* $name] ? "end_buffers" : "end_resized"}] $key
    }
    if {![llength $served]} continue
    set first [lindex $classes [tcl::mathfunc::min {*}[lmap class $served { lsearch $classes $class }]]]
    if {[llength $served] > 1} { dict incr mixed [lsort -command compare_classes $served] }
    dict incr [expr {[string match hold* $name] ? "buffer_count" : "resized_count"}] $first
}

# Table by class
set lines {}
lappend lines "layout $::env(HOLD_DB)"
lappend lines [format "%-30s %8s %8s %6s %10s %10s" class buffers resized ends "mean/end" "max/end"]
set ends_by_class [dict create]
dict for {key class} $end_class {
    dict lappend ends_by_class $class $key
}
foreach class $classes {
    set keys [expr {[dict exists $ends_by_class $class] ? [dict get $ends_by_class $class] : {}}]
    set counts [lmap key $keys { expr {[dict exists $end_buffers $key] ? [dict get $end_buffers $key] : 0} }]
    set total [tcl::mathop::+ 0 {*}$counts]
    set mean [expr {[llength $keys] ? double($total) / [llength $keys] : 0.0}]
    set max [expr {[llength $counts] ? [tcl::mathfunc::max {*}$counts] : 0}]
    lappend lines [format "%-30s %8d %8d %6d %10.2f %10d" [dict get $class_title $class] \
        [dict get $buffer_count $class] [dict get $resized_count $class] [llength $keys] $mean $max]
}
lappend lines [format "%-30s %8d %8d" total [tcl::mathop::+ {*}[dict values $buffer_count]] \
    [tcl::mathop::+ {*}[dict values $resized_count]]]
lappend lines "cells serving more than one class: [tcl::mathop::+ 0 {*}[dict values $mixed]]"
dict for {pair count} $mixed {
    lappend lines [format "  %-50s %6d" [join [lmap class $pair { dict get $class_title $class }] " and "] $count]
}

# Ends of each class, by pin
lappend lines ""
lappend lines [format "%-30s %-40s %6s" class "pin" ends]
foreach class $classes {
    set kinds [dict create]
    dict for {key detail} $end_detail {
        if {[dict get $end_class $key] ne $class} continue
        dict incr kinds [expr {$class eq "scan" ? "SI" : $detail}]
    }
    foreach kind [lsort [dict keys $kinds]] {
        lappend lines [format "%-30s %-40s %6d" [dict get $class_title $class] $kind [dict get $kinds $kind]]
    }
}

# Ends of the last class, by name
lappend lines ""
foreach key [lsort -dictionary [dict keys $end_class]] {
    if {[dict get $end_class $key] ne "other"} continue
    lappend lines [format "other end %-60s %s" $key [dict get $end_detail $key]]
}

# Scan links
# A link joins the register that drives an SI pin with the register that owns
# it. Links whose two clock pins hang on different leaf nets see the skew
# between those leaves.
set same_leaf 0
set other_leaf 0
set per_link [dict create]
set driver_kinds [dict create]
dict for {key class} $end_class {
    if {$class ne "scan"} continue
    set receiver [dict get $end_inst $key]
    set driver [dict get $end_detail $key]
    set buffers [expr {[dict exists $end_buffers $key] ? [dict get $end_buffers $key] : 0}]
    if {$buffers == 0} continue
    dict incr driver_kinds [regsub {_ASAP7.*} [[$driver getMaster] getName] {}]
    if {[leaf_net $driver] eq ""} {
        fail "scan link into $key starts at [$driver getName], which has no clock pin"
        continue
    }
    if {[leaf_net $driver] eq [leaf_net $receiver]} { incr same_leaf } else { incr other_leaf }
    dict incr per_link $buffers
}
set all_links 0
set all_same 0
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    lassign [source_of $scan_in] kind driver
    if {$kind ne "cell" || [leaf_net $driver] eq ""} continue
    incr all_links
    if {[leaf_net $driver] eq [leaf_net $inst]} { incr all_same }
}
lappend lines ""
lappend lines "scan links between registers: $all_links, same leaf net $all_same,\
    different leaf nets [expr {$all_links - $all_same}]"
lappend lines "scan links with hold buffers: [expr {$same_leaf + $other_leaf}], same leaf net $same_leaf,\
    different leaf nets $other_leaf"
lappend lines "driving cells: [join [lmap {kind count} $driver_kinds { string cat $kind " " $count }] {, }]"
lappend lines [format "%-30s %8s" "buffers per link" links]
foreach buffers [lsort -integer [dict keys $per_link]] {
    lappend lines [format "%-30d %8d" $buffers [dict get $per_link $buffers]]
}

# Verdict
if {$inserted == 0 && [llength $failures] == 0} {
    lappend lines "no hold buffers in this layout"
}
set verdict [expr {[llength $failures] ? "FAIL, [llength $failures] problems" : "PASS"}]
lappend lines "hold_buffers: $verdict"
set channel [open $report_file w]
puts $channel [join $lines \n]
foreach message $failures {
    puts $channel "hold_buffers: $message"
}
close $channel
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
