# Session and procedures of the connection step of a metal-only ECO on a routed
# database with its extracted wires. A stage that connects spare cells sets
# ::spares from the plan that placement wrote and opens ::used.

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(FLOW_SPEF)

set block [ord::get_db_block]
set out_dir $::env(FLOW_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir

# A net that the change joins, held to the cell that drives it in the layout
# the change was planned on, so that a rebuilt database that differs stops the
# stage
proc design_net {name driver_cell driver_pin} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: net $name is missing" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {$found ne "$driver_cell/$driver_pin"} { error "eco: $name is driven by $found, not $driver_cell/$driver_pin" }
            return $net
        }
    }
    error "eco: net $name has no driver"
}

# Worst slack through each net, at both checks
proc report_through {nets file} {
    set channel [open $file w]
    foreach net $nets {
        set name [$net getName]
        foreach {check corner} {max ss min ff} {
            set paths [find_timing_paths -through [get_nets $name] -path_delay $check -corner $corner -group_path_count 1]
            set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
            puts $channel [format "%-28s %-4s %s %8.1f ps" $name $check $corner $slack]
            puts [format "eco: through %s, %s at %s, worst slack %.1f ps" $name $check $corner $slack]
        }
    }
    close $channel
}

proc read_spare_plan {file} {
    set spares {}
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] cluster grid_x grid_y x y orient clock instance cell
        lappend spares [list $instance $cell $cluster $x $y]
    }
    close $channel
    return $spares
}

proc cell_center {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The point that a new gate joins: the middle of the cells on its input and
# output nets, spare cells already taken included.
proc joined_point {nets} {
    set xs {}
    set ys {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [cell_center [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    list [expr {[tcl::mathfunc::min {*}$xs] / 2.0 + [tcl::mathfunc::max {*}$xs] / 2.0}] \
        [expr {[tcl::mathfunc::min {*}$ys] / 2.0 + [tcl::mathfunc::max {*}$ys] / 2.0}]
}

# The nearest spare of a kind that is still tied
set taken {}
proc nearest_spare {kind point} {
    lassign $point x y
    set best {}
    foreach spare $::spares {
        lassign $spare instance cell cluster spare_x spare_y
        if {![string match *_$kind $instance] || $instance in $::taken} continue
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $instance $cluster] }
    }
    lassign $best distance instance cluster
    lappend ::taken $instance
    puts [format "eco: %s for (%.1f, %.1f) is %s, %.1f um away" $kind $x $y $instance $distance]
    return $instance
}

# Connects a spare: its inputs leave the cluster's tie net, and each pin named
# goes to its net. The list records every signal pin of the spare.
set touched [dict create]
proc connect_spare {kind point function pins} {
    set name [nearest_spare $kind $point]
    set inst [$::block findInst $name]
    set cell [[$inst getMaster] getName]
    set cluster [regsub {^spare_(x\d+_y\d+)_.*} $name {\1}]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set old [$iterm getNet]
        if {[dict exists $pins $pin]} {
            set net [dict get $pins $pin]
            if {$old ne "NULL"} {
                $old setDoNotTouch 0
                $iterm disconnect
                $old setDoNotTouch 1
                dict set ::touched [$old getName] 1
            }
            $iterm connect $net
            dict set ::touched [$net getName] 1
        }
        set net [$iterm getNet]
        puts $::used [join [list $name $cell $cluster $function $pin [expr {$net eq "NULL" ? "" : [$net getName]}]] ,]
    }
    $inst setDoNotTouch 1
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    dict set ::touched $name 1
    return $net
}

# Wires of every net whose pins changed come off, and the router makes them
# again. The stage's database, layout and netlist follow.
proc finish_connect {} {
    set channel [open $::out_dir/nets_rerouted.txt w]
    foreach name [lsort [dict keys $::touched]] {
        set net [$::block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts $channel $name
    }
    close $channel
    puts "eco: [dict size $::touched] nets to route again, [llength $::taken] spare cells used"

    write_db $::out_dir/7_1_connect.odb
    write_def $::out_dir/7_1_connect.def
    write_verilog $::out_dir/7_1_connect.v
}
