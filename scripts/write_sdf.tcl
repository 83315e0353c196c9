# Delays of the final layout at one corner, for the timed netlist simulations

source [file join [file dirname [info script]] .. flow libraries.tcl]

set_thread_count 4

# One corner a session
# With both corners loaded the file would need a scene each, and a simulator
# reads one set of values anyway.
set corner $::env(SDF_CORNER)
set kit_corner [dict get {ss SS ff FF} $corner]
read_corner_libraries $corner

# Layout, constraints and extracted wires
# The layout's constraints name the slow library in their driving cells, so
# other corners read a run-time copy that names their own.
read_db $::env(FLOW_DB)
set sdc_file $::env(FLOW_SDC)
if {$kit_corner ne "SS"} {
    set handle [open $sdc_file]
    set text [string map [list _SS_nldm _${kit_corner}_nldm] [read $handle]]
    close $handle
    set sdc_file [file rootname $::env(SDF_FILE)].sdc
    set handle [open $sdc_file w]
    puts -nonewline $handle $text
    close $handle
}
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(FLOW_SPEF)

# Delays
# The timer leaves the set and clear arcs of the reset synchronizer flops
# untimed, so the file gives them 0. The OCC bench holds both resets high.
write_sdf -divider / -digits 3 $::env(SDF_FILE)
puts "write_sdf: $corner delays in $::env(SDF_FILE)"
