# Return window ECO: each pop's count of the records ahead of it starts from
# its own mark, by a change of wiring on the routed layout of release 2.2
# (FLOW_ECO_SET=1ghz_lp) or release 3.1 (40core). Nothing is placed, moved or
# resized here.
#
# The count's select was window_open, a pop mark or a pop record in the cycle
# before; it becomes return_valid, the pop record of this cycle. The window
# logic's reads of window_open's output (!window_open) move to the net that
# carries !return_valid, and the register stays in its scan chain only.

source [file join [file dirname [info script]] spare_eco.tcl]

# Nets that the change joins
set window_open [design_net {*}[dict get {
    1ghz_lp {_013038_ {u_formatter.window_open$_SDFF_PP0_} QN}
    40core  {_014228_ {u_formatter.window_open$_SDFF_PP0_} QN}
} $::env(FLOW_ECO_SET)]]
set no_return [design_net {*}[dict get {
    1ghz_lp {_014908_ _047564_ Y}
    40core  {net4241 remap4421 Y}
} $::env(FLOW_ECO_SET)]]

# The window logic's reads of window_open; the scan chain keeps its own
set window_loads [lmap iterm [$window_open getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    set iterm
}]

# Timing of the joined paths before the change
report_through [list $window_open $no_return] $report_dir/7_1_before.txt
report_checks -through [get_nets [$no_return getName]] -path_delay max -corner ss -format full_clock_expanded \
    -fields {capacitance slew fanout input_pin} > $report_dir/7_1_before_path.txt

# The window logic reads !return_valid
set kept {}
foreach net [list $window_open $no_return] {
    lappend kept $net [$net isDoNotTouch]
    $net setDoNotTouch 0
    dict set touched [$net getName] 1
}
foreach iterm $window_loads {
    $iterm disconnect
    $iterm connect $no_return
}
foreach {net held} $kept {
    $net setDoNotTouch $held
}

finish_connect
