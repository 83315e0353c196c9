# Read-back of a hand-off SDC in a fresh session on the final layout, with the slack that it gives

source [file join [file dirname [info script]] .. flow setup.tcl]

set sdc $::env(HANDOFF_SDC)
set mode $::env(HANDOFF_MODE)
set text [read [set handle [open $sdc]]]
close $handle
if {[regexp -line {^\s*source\s} $text]} {
    error "handoff_sdc: $sdc sources another file"
}

# Every message between these two lines is about the SDC
puts "handoff_sdc: reading $sdc"
read_sdc $sdc
puts "handoff_sdc: SDC read"
read_spef $::env(FLOW_SPEF)

foreach corner {ss ff} {
    set setup [lmap path [find_timing_paths -path_delay max -corner $corner -group_path_count 1] {
        sta::time_sta_ui [$path slack] }]
    set hold [lmap path [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {
        sta::time_sta_ui [$path slack] }]
    puts [format "views: slack %s %s setup %.3f hold %.3f" $mode $corner \
        [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}
