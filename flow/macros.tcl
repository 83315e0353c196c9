# Macro placement from the data flow
# West to east: elastic buffer, dispatcher, reassembly buffer, lanes with their
# return stacks along the north and south edges, corridor, output buffer, east
# port registers. Lane 1 is lane 0 mirrored about the horizontal centre line.
# Every macro has its pins on one vertical edge (R0: west), so orientations pair
# the pin edges across channels.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set centre_y [expr {($core_y0 + $core_y1) / 2}]

# One instance of the master whose name fits the pattern, whatever separator the
# netlist uses between levels.
proc find_macro {master pattern} {
    set pattern [string map {/ ?} $pattern]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances of $master match $pattern, expected one"
    }
    return [lindex $found 0]
}

proc put_macro {master pattern x y orientation {direction up}} {
    set inst [find_macro $master $pattern]
    set x [expr {0.001 * round(1000 * $x)}]
    set y [on_tracks $y $orientation $direction]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Sizes and spacings (ram_width, halo, pin_channel, corridor_width and
# port_strip come with the floorplan's plan)
set stack_height 42.000
set bank_height 21.600
set buffer_width 8.360
set buffer_height 33.600
set dispatch_channel 24.0

# Stacked pairs meet at the centre line. Their M4 obstructions count as wide
# metal, which needs 72 nm to any other M4, so the lower macro of each pair
# stands 96 nm lower, rounded down to its track grid. That leaves no room for a
# routing track between them.
set stack_gap 0.096

# Origins go on the M4 track grid (48 nm), so the pins of R0 and MY macros lie on
# tracks, and 24 nm off it for MX and R180, whose pins the flip moves by half a
# pitch. Macros north of the centre line round up, south ones down.
proc on_tracks {y orientation direction} {
    set shift [expr {$orientation in {MX R180} ? 0.024 : 0.0}]
    set steps [expr {($y - $shift) / 0.048}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$shift + 0.048 * $steps}]
}

# Elastic buffer, middle of the west edge, pins east
put_macro fakeregfile_128x64 u_elastic/u_data_ram/u_macro $core_x0 $centre_y MY
put_macro fakeregfile_128x64 u_elastic/u_tag_ram/u_macro $core_x0 [expr {$centre_y - $buffer_height - $stack_gap}] R180 down

# Reassembly buffer, east of the dispatcher: bank 0 pins west to the dispatcher,
# bank 1 pins east to its lane
set bank0_x [expr {$core_x0 + $buffer_width + $dispatch_channel}]
set bank1_x [expr {$bank0_x + $ram_width}]
put_macro fakeram7_128x64 u_dispatch/u_bank_l0_b0/u_macro $bank0_x $centre_y R0
put_macro fakeram7_128x64 u_dispatch/u_bank_l0_b1/u_macro $bank1_x $centre_y MY
put_macro fakeram7_128x64 u_dispatch/u_bank_l1_b0/u_macro $bank0_x [expr {$centre_y - $bank_height - $stack_gap}] MX down
put_macro fakeram7_128x64 u_dispatch/u_bank_l1_b1/u_macro $bank1_x [expr {$centre_y - $bank_height - $stack_gap}] R180 down

# Output buffer, 2x2 at the middle of the east side, columns facing each other
# across the formatter's channel, east port registers in the strip behind them
set out_east_x [expr {$core_x1 - $port_strip - $ram_width}]
set out_west_x [expr {$out_east_x - $pin_channel - $ram_width}]
set instance_names [lmap inst [$block getInsts] {$inst getName}]
if {[llength [lsearch -all -glob $instance_names [string map {/ ?} u_formatter/u_out_ram?/u_macro]]]} {
    put_macro fakeram_256x64 u_formatter/u_out_ram0/u_macro $out_west_x $centre_y MY
    put_macro fakeram_256x64 u_formatter/u_out_ram1/u_macro $out_east_x $centre_y R0
    put_macro fakeram_256x64 u_formatter/u_out_ram2/u_macro $out_west_x [expr {$centre_y - $stack_height - $stack_gap}] R180 down
    put_macro fakeram_256x64 u_formatter/u_out_ram3/u_macro $out_east_x [expr {$centre_y - $stack_height - $stack_gap}] MX down
} else {
    # Banked output buffer: each slot's 256x64 becomes a stacked pair of
    # 128x64 in the slot's old place, bank 0 next to the centre line. Both
    # banks of a slot take the same write data, and their read data meet in
    # the bank mux. Each pair is mirrored about the edge where its macros
    # meet, so the read data pins of both banks lie together there, and every
    # bank 0 control and clock pin lies within 2.5 um of the centre line.
    set north_bank0_y [on_tracks $centre_y R180 up]
    set north_bank1_y [on_tracks [expr {$north_bank0_y + $bank_height + $stack_gap}] MY up]
    set south_bank0_y [on_tracks [expr {$centre_y - $bank_height - $stack_gap}] MY down]
    set south_bank1_y [on_tracks [expr {$south_bank0_y - $bank_height - $stack_gap}] R180 down]
    put_macro fakeram7_128x64 u_formatter/u_out_bank0_ram0/u_macro $out_west_x $north_bank0_y R180
    put_macro fakeram7_128x64 u_formatter/u_out_bank0_ram1/u_macro $out_east_x $north_bank0_y MX
    put_macro fakeram7_128x64 u_formatter/u_out_bank1_ram0/u_macro $out_west_x $north_bank1_y MY
    put_macro fakeram7_128x64 u_formatter/u_out_bank1_ram1/u_macro $out_east_x $north_bank1_y R0
    put_macro fakeram7_128x64 u_formatter/u_out_bank0_ram2/u_macro $out_west_x $south_bank0_y MY down
    put_macro fakeram7_128x64 u_formatter/u_out_bank0_ram3/u_macro $out_east_x $south_bank0_y R0 down
    put_macro fakeram7_128x64 u_formatter/u_out_bank1_ram2/u_macro $out_west_x $south_bank1_y R180 down
    put_macro fakeram7_128x64 u_formatter/u_out_bank1_ram3/u_macro $out_east_x $south_bank1_y MX down
    puts [format "macros: banked output buffer from y %.3f to %.3f um" $south_bank1_y [expr {$north_bank1_y + $bank_height}]]
}

# Return stacks along the north (lane 0) and south (lane 1) edges: two pairs,
# each pair's pins facing its own channel. The rows end at the corridor, or start
# at the west edge where the space left there would hold no tapped row.
set row_width [expr {4 * $ram_width + 2 * $pin_channel}]
set stack_x0 [expr {$out_west_x - $corridor_width - $row_width}]
if {$stack_x0 < $core_x0 - 0.001} {
    error [format "macros: the return-stack rows need %.2f um more core width" [expr {$core_x0 - $stack_x0}]]
}
if {$stack_x0 - $core_x0 < $pin_channel} {
    set stack_x0 $core_x0
}
set stack_x1 [expr {$stack_x0 + $ram_width + $pin_channel}]
set stack_x2 [expr {$stack_x1 + $ram_width}]
set stack_x3 [expr {$stack_x2 + $ram_width + $pin_channel}]

# Corridor for the capture-write bus, between the stacks and the output buffer
set corridor_x0 [expr {$stack_x3 + $ram_width}]
set corridor_x1 $out_west_x

set north_y [expr {$core_y1 - $stack_height}]
foreach lane {0 1} y [list $north_y $core_y0] facing [list {MY R0} {R180 MX}] direction {down up} {
    lassign $facing pins_east pins_west
    put_macro fakeram_256x64 u_return_stack$lane/u_stack_ram0/u_macro $stack_x0 $y $pins_east $direction
    put_macro fakeram_256x64 u_return_stack$lane/u_stack_ram1/u_macro $stack_x1 $y $pins_west $direction
    put_macro fakeram_256x64 u_return_stack$lane/u_stack_ram2/u_macro $stack_x2 $y $pins_east $direction
    put_macro fakeram_256x64 u_return_stack$lane/u_stack_ram3/u_macro $stack_x3 $y $pins_west $direction
}

# Fifth return stack of each lane, at 20 cores per lane
# Five macros and their channels west of the corridor would need a core about
# 217 um wide, so the fifth of each row stands east of the corridor, one pin
# channel from it, north and south of the output buffer, pins west.
set fifth_x [expr {$out_west_x + $pin_channel}]
foreach lane {0 1} y [list $north_y $core_y0] orientation {R0 MX} direction {down up} {
    set pattern u_return_stack$lane/stack_ram4/u_stack_ram4/u_macro
    if {![llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] [string map {/ ?} $pattern]]]} continue
    if {$fifth_x + $ram_width > $core_x1 - $port_strip + 0.001} {
        error "macros: no room east of the corridor for the fifth return stack of lane $lane"
    }
    put_macro fakeram_256x64 $pattern $fifth_x $y $orientation $direction
    puts [format "macros: fifth return stack of lane %d at x %.2f um" $lane $fifth_x]
}

# Corridor blockage
# At most 40% of the corridor takes cells in global placement, so the bus
# repeaters that come with timing repair and the clock tree still find room.
set dbu [$block getDbUnitsPerMicron]
set corridor [odb::dbBlockage_create $block \
    [expr {round($corridor_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round($corridor_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]]
$corridor setMaxDensity 40.0

puts [format "macros: corridor x %.2f to %.2f um, return stacks from x %.2f um" $corridor_x0 $corridor_x1 $stack_x0]
