# Release 1.2 ECO, first step: ignored configuration writes join the discarded-word count,
# built from spare cells on the release 1.1 layout. Nothing is placed, moved or resized here.

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(FLOW_SPEF)

set block [ord::get_db_block]
set out_dir $::env(FLOW_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir

# Nets that the change joins
# The comparison of the patched synthesis with release 1.1 names these nets of
# the release 1.1 layout. Each is held to the cell that drives it there, so a
# rebuilt database that differs stops the stage here.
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
set address_bit2_low  [design_net _011138_ {u_elastic.word_data\[2\]$_DFFE_PP_} QN]
set address_bit3_low  [design_net _011139_ {u_elastic.word_data\[3\]$_DFFE_PP_} QN]
set address_high_zero [design_net _018398_ _050598_ Y]
set config_valid      [design_net _018359_ _050559_ Y]
set config_decode     [design_net _018361_ _050561_ Y]
set count_not_full    [design_net _021334_ _053533_ Y]
set discard_count     [design_net _021336_ remap4602 Y]

# Timing of the joined paths before the change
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
set joined [list $address_bit2_low $address_bit3_low $address_high_zero $config_valid $config_decode \
    $count_not_full $discard_count]
report_through $joined $report_dir/7_1_before.txt
report_checks -through [get_nets [$discard_count getName]] -path_delay max -corner ss -format full_clock_expanded \
    -fields {capacitance slew fanout input_pin} > $report_dir/7_1_before_path.txt

# Spare cells, from the plan that placement wrote
set spares {}
set channel [open $::env(SPARE_PLAN)]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line ,] cluster grid_x grid_y x y orient clock instance cell
    lappend spares [list $instance $cell $cluster $x $y]
}
close $channel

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
set used [open $out_dir/spares_used.csv w]
puts $used "instance,cell,cluster,function,pin,net"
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

# The gates
# ignored = config_valid & !(address[7:2] == 0 | decode_control of a core in range)
# count   = discard_count | (ignored & count_not_full), where discard_count is
#           release 1.1's enable: a discarded trace word while not saturated
# Address bits 3:2 zero
set address_low_zero [new_net eco_address_low_zero]
connect_spare and2 [joined_point [list $address_bit2_low $address_bit3_low $address_high_zero]] \
    "address bits 3:2 zero" [dict create A $address_bit2_low B $address_bit3_low Y $address_low_zero]

# No register at the address: not 8'h00 to 8'h03, not decode_control in range
set address_unclaimed [new_net eco_address_unclaimed]
connect_spare aoi21 [joined_point [list $address_low_zero $address_high_zero $config_decode]] \
    "no register at the address" [dict create A1 $address_low_zero A2 $address_high_zero B $config_decode \
    Y $address_unclaimed]

# Ignored configuration write
set config_ignored [new_net eco_config_ignored]
connect_spare and2 [joined_point [list $config_valid $address_unclaimed $discard_count]] \
    "ignored configuration write" [dict create A $config_valid B $address_unclaimed Y $config_ignored]

# The counter's enable moves to the inverter's output: every load of release
# 1.1's enable but the new gate's own input goes there.
set count_loads [lmap iterm [$discard_count getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
}]
# Inverted count enable
set count_low [new_net eco_discard_count_n]
connect_spare aoi21 [joined_point [list $discard_count $count_not_full]] \
    "inverted count enable" [dict create A1 $config_ignored A2 $count_not_full B $discard_count Y $count_low]

# Count enable, which takes the old enable's loads
set count_enable [new_net eco_discard_count]
foreach iterm $count_loads {
    $iterm disconnect
    $iterm connect $count_enable
}
connect_spare inv [joined_point [list $count_low $count_enable]] "count enable" [dict create A $count_low Y $count_enable]
close $used

# Wires of every net whose pins changed come off, and the router makes them again.
set channel [open $out_dir/nets_rerouted.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $channel $name
}
close $channel
puts "eco: [dict size $touched] nets to route again, [llength $taken] spare cells used"

write_db $out_dir/7_1_connect.odb
write_def $out_dir/7_1_connect.def
write_verilog $out_dir/7_1_connect.v
