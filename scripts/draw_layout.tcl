# Picture of a placed or routed layout, for the README and the run records
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
    read_lef $lef_dir/$master.lef
}
read_def $::env(LAYOUT_DEF)

# Whole die, cells and macros; supply grid, fill and taps left out
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
               [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
# Spare clusters in a highlight colour of their own, and the spares that an
# ECO's list names, with their nets, in another
select -type Inst -name spare_* -highlight 4
if {[info exists ::env(LAYOUT_USED_SPARES)]} {
    set channel [open $::env(LAYOUT_USED_SPARES)]
    gets $channel
    set used {}
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set instance [lindex $fields 0]
        set net [lindex $fields end]
        if {$instance ni $used} {
            lappend used $instance
            select -type Inst -name $instance -highlight 1
        }
        if {[string match eco_* $net]} { select -type Net -name $net -highlight 1 }
    }
    close $channel
    puts "picture: [llength $used] used spares highlighted"
}

# Registers of a grade's placement regions, such as the capture-write bus stages
if {[info exists ::env(LAYOUT_HIGHLIGHT)]} {
    foreach pattern $::env(LAYOUT_HIGHLIGHT) {
        select -type Inst -name $pattern -highlight 2
    }
}

# Nets to show with them, such as the macro clock gates' feed wires
if {[info exists ::env(LAYOUT_HIGHLIGHT_NETS)]} {
    foreach pattern $::env(LAYOUT_HIGHLIGHT_NETS) {
        select -type Net -name $pattern -highlight 2
    }
}

# Edges of the capture-write bus corridor, from its placement blockage
if {[info exists ::env(LAYOUT_HIGHLIGHT_BLOCKAGE)]} {
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        foreach x [list [$box xMin] [$box xMax]] {
            set x [expr {$x / double($dbu)}]
            gui::add_ruler $x [expr {[$box yMin] / double($dbu)}] $x [expr {[$box yMax] / double($dbu)}]
        }
    }
}

save_image -area $area -width 700 $::env(LAYOUT_PICTURE)

# A closer view of one region, in um: x_low y_low x_high y_high
if {[info exists ::env(LAYOUT_DETAIL_AREA)]} {
    save_image -area $::env(LAYOUT_DETAIL_AREA) -width 900 $::env(LAYOUT_DETAIL_PICTURE)
}
