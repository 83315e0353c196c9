# Metal-only ECO, routing step: the nets that the change touched, in the copy where every other
# net's wires stand as special wiring

source [file join [file dirname [info script]] libraries.tcl]
set_thread_count 4

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
}
read_def $::env(ECO_HELD_DEF)

set out_dir $::env(FLOW_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir

# Layers
# ECO_TOP_LAYER is the highest layer that the changed nets had or may take
# (M4 for release 1.2, whose changed nets lie on M1 to M4), so that no mask
# above it changes. The nets run at most about 50 um.
set top_layer $::env(ECO_TOP_LAYER)
set_routing_layers -signal M2-$top_layer
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$top_layer 0.15

global_route -congestion_report_file $report_dir/7_2_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $report_dir/7_2_route_drc.rpt -verbose 1

set channel [open $report_dir/7_2_route_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
puts "eco: $violations violations left by detailed routing"

write_def $out_dir/7_2_routed.def
