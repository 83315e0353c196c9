# ECO stage: the last hold ends on the routed layout, with its extracted wires

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set report_dir $::env(FLOW_OUT)/reports

# Stage name: a second ECO stage (FLOW_ECO_STAGE=6_2_eco) writes its own files.
set stage 6_1_eco
set netlist 6_final.v
set prefix 6_1
if {[info exists ::env(FLOW_ECO_STAGE)]} {
    set stage $::env(FLOW_ECO_STAGE)
    set prefix [string range $stage 0 2]
    set netlist ${prefix}_final.v
}
file mkdir $report_dir
set started [clock seconds]
set_routing_layers -signal M2-M7 -clock M6-M7

proc elapsed {label} {
    puts [format "eco: %s done at %d s" $label [expr {[clock seconds] - $::started}]]
}

proc worst {side corner} {
    tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
        sta::time_sta_ui [$path slack] }]
}

proc report_slack {stage} {
    foreach {check side corner} {setup max ss hold min ss hold min ff} {
        puts [format "eco: %s %s at %s, worst slack %.1f ps" $stage $check $corner [worst $side $corner]]
    }
}

proc violations {report} {
    if {![file exists $report]} { return 0 }
    set channel [open $report]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
    return $count
}

# Routed wires
read_spef $::env(FLOW_SPEF)
report_slack "routed"

# Hold ends
# Detailed routing took up to 8 ps of hold from ends that the global routes
# had left with a 3 ps margin, most of them at the SRAMs' data pins, whose
# 50 ps hold time leaves the least room. Ends under 5 ps of hold slack on the
# extracted wires get delay cells up to 10 ps, and no other end is padded.
# Every cell that stands keeps its place, and only the nets whose pins
# changed are routed again.
set hold_margin 5
set hold_ends [llength [find_timing_paths -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_margin]]
puts "eco: $hold_ends hold ends within $hold_margin ps at ff"
set ::eco_clock_fixes 0
flow_hook eco_clock_check
if {$hold_ends == 0 && $::eco_clock_fixes == 0} {
    save_stage $stage
    write_verilog $::env(FLOW_OUT)/$netlist
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(FLOW_OUT)/$stage.spef
    elapsed "eco stage, nothing to do,"
    exit
}

proc pins_of {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
proc place_of {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
set standing [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} { dict set standing [$inst getName] [place_of $inst] }
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [pins_of $net]
}

remove_fillers
global_route -start_incremental
flow_hook eco_clock_slew
unset_dont_use {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
repair_timing -hold -hold_margin $hold_margin -hold_beyond 5 -hold_missed_only

# Delay cells on long nets
# A delay cell can land in front of a net that reaches both of the elastic
# buffer's register files: hold6062 on raddr_in[3] gave 384 ps of slew on the
# extracted wires, against the kit's 320 ps. A new delay cell whose loads span
# more than 20 um gets a buffer behind it, which drives them.
proc load_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set buffered 0
foreach inst [$block getInsts] {
    if {[dict exists $standing [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {[load_span $net] <= 20} continue
    insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name eco_drive
    incr buffered
}
puts "eco: $buffered delay cells on loads over 20 um apart get a buffer"

# New and resized cells take free sites, the rest stay where they are.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name] && [dict get $standing $name] eq [place_of $inst]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Wires of the nets whose pins changed or moved are taken off, so the router
# makes them again.
set moved [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name] && [dict get $standing $name] ne [place_of $inst]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set moved [[$iterm getNet] getName] 1 }
        }
    }
}
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [pins_of $net]
            && ![dict exists $moved $name]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $standing]}] cells added, [dict size $moved] nets on resized or moved cells, $rerouted nets to route again"
global_route -end_incremental
elapsed "hold repair"

# The fill goes back before the router runs, as in the routing stage.
fill_rows
detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1
elapsed "detailed route"

drt::check_drc -output_file $report_dir/${prefix}_drc.rpt
puts "eco: [violations $report_dir/${prefix}_drc.rpt] violations in the filled layout"

# The layout is saved before extraction, which drops the router's patches.
save_stage $stage
write_verilog $::env(FLOW_OUT)/$netlist

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/$stage.spef
read_spef $::env(FLOW_OUT)/$stage.spef
report_slack "eco"
report_checks -path_delay min -corner ff -group_path_count 5 > $report_dir/${prefix}_hold.txt
report_design_area
elapsed "eco stage"
