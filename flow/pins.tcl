# Pins by side
# West: ingest, test and clk_rx. East: records, marks, scan outputs and clk_core.
# North and south: the capture-write bus over the ends of the corridor.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set centre_y [expr {$die_y1 / 2}]

# Corridor between the return stacks and the output buffer, as the macros stand
set stacks_x1 0.0
set buffer_x0 $die_x1
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[string match *u_return_stack*u_stack_ram* $name]} {
        set stacks_x1 [expr {max($stacks_x1, [ord::dbu_to_microns [$box xMax]])}]
    } elseif {[string match *u_formatter?u_out_ram* $name] || [string match *u_formatter?u_out_bank?_ram??u_macro $name]} {
        set buffer_x0 [expr {min($buffer_x0, [ord::dbu_to_microns [$box xMin]])}]
    }
}

# Bus pins, alternating between M5 and M7 tracks across the corridor's width
proc place_bus {ports y x0 x1} {
    set tracks {M5 {0.012 0.048} M7 {0.016 0.064}}
    set per_layer [expr {int(ceil([llength $ports] / 2.0))}]
    set step [expr {($x1 - $x0) / $per_layer}]
    set index 0
    foreach port $ports {
        set layer [expr {$index % 2 ? "M7" : "M5"}]
        lassign [dict get $tracks $layer] offset pitch
        set slot [expr {$index / 2}]
        set x [expr {$x0 + ($slot + 0.5) * $step}]
        set x [expr {$offset + $pitch * round(($x - $offset) / $pitch)}]
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

proc bus_ports {prefix} {
    set ports {}
    for {set bit 0} {$bit < 256} {incr bit} { lappend ports "${prefix}_data\[$bit\]" }
    for {set bit 0} {$bit < 8} {incr bit} { lappend ports "${prefix}_ctrl\[$bit\]" }
    return $ports
}

place_bus [bus_ports cap_in] $die_y1 $stacks_x1 $buffer_x0
place_bus [bus_ports cap_out] 0 $stacks_x1 $buffer_x0

# Clocks and resets: clk_core at the middle of the east edge, clk_rx beside the
# elastic buffer on the west edge
place_pin -pin_name clk_core -layer M4 -location [list $die_x1 $centre_y] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer M4 -location [list $die_x1 [expr {$centre_y - 1.0}]] -force_to_die_boundary
place_pin -pin_name clk_rx -layer M4 -location [list 0 $centre_y] -force_to_die_boundary
place_pin -pin_name rst_rx_n -layer M4 -location [list 0 [expr {$centre_y - 1.0}]] -force_to_die_boundary

# Other pins by region, in um along the edge
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    return $names
}

set band 45.0
set_io_pin_constraint -pin_names [ports_of {rec_valid rec_ready rec_data[*]}] \
    -region right:[expr {$centre_y - $band}]-[expr {$centre_y + $band}]
set_io_pin_constraint -pin_names [ports_of {mark_*}] \
    -region right:[expr {$centre_y + $band}]-[expr {$die_y1 - 10}]
set_io_pin_constraint -pin_names [ports_of {scan_out[*]}] \
    -region right:10-[expr {$centre_y - $band}]
set_io_pin_constraint -pin_names [ports_of {rx_*}] \
    -region left:[expr {$centre_y - 35}]-[expr {$centre_y + 35}]
set_io_pin_constraint -pin_names [ports_of {scan_in[*] scan_en test_mode scan_clk}] \
    -region left:10-[expr {$centre_y - 35}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5
