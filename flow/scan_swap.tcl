# Scan flops in place of the functional flops
# A flop is scanned when its clock comes through an OCC. Flops on a raw clock pin
# (the OCC window logic) and flops with an asynchronous clear (the reset
# synchronizers, for which ASAP7 has no scan flop) stay as they are. ASAP7's
# SDFH and SDFL have only QN, like the DFFHQN and DFFLQN that synthesis was held
# to, so D, CLK and QN keep their nets. SI stays open until the chains are
# stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
    DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
    DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_swap: no net scan_en" }

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} continue
    if {[clock_root [$inst findITerm CLK]] ni {clk_core clk_rx}} {
        lappend kept [$inst getName]
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    $inst rename "${name}__functional"
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
global_connect

puts "scan_swap: $swapped flops swapped, [llength $kept] left on raw clocks: [lrange $kept 0 7]"
