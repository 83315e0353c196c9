# Libraries, views, corners and wire values for nisqually_ptd in ASAP7

source [file join [file dirname [info script]] libraries.tcl]

set_thread_count 4

# Corners: both, the slow one first
read_corner_libraries {ss ff}

# Design database
# The first stage starts from the LEFs and the netlist, later ones from the
# database that the stage before saved.
if {[info exists ::env(FLOW_DB)]} {
    read_db $::env(FLOW_DB)
} else {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $lef_dir/$master.lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design nisqually_ptd
}

# Cells that no step may choose
# As in synthesis: scan and clock-gate cells are placed on purpose only, and
# the Q-only flops and latches have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7*}

# Wire values
# The kit's values stop at M7; M8 carries only the supply straps and gets the
# extraction rules' resistance so the grid analysis can run.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# Fill: decaps wherever they fit, fillers in what is left. Each threshold
# voltage has its own implant layer, so the fill takes the voltage of the cell
# to its left.
proc fill_rows {} {
    set cells {}
    foreach vt {R L SL} {
        foreach size {10 6 4 2 1} { lappend cells DECAPx${size}_ASAP7_75t_$vt }
        lappend cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    filler_placement $cells
    global_connect
    check_placement -verbose
}

# Steps of a speed grade
# A grade's own script (FLOW_GRADE) defines procedures named grade_STEP, which
# the stages call at fixed points; without one a call does nothing and returns 0.
proc flow_hook {step} {
    if {![llength [info procs ::grade_$step]]} {
        return 0
    }
    puts "flow: grade step $step"
    ::grade_$step
    return 1
}

proc save_stage {name} {
    set out_dir $::env(FLOW_OUT)
    write_db $out_dir/$name.odb
    write_def $out_dir/$name.def
    puts "saved $out_dir/$name.odb"
}

# The clock root that drives a clock pin: "raw" for a clock pin straight from a
# port (buffers, inverters and clock gates aside), else the functional clock
# behind the OCC multiplexer that feeds it ("clk_core" or "clk_rx"), found among
# the ports a few cells upstream of the first cell that is none of those.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [net_driver $net]
        if {$driver eq ""} { return [expr {[llength [$net getBTerms]] ? "raw" : ""}] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set iterm [$inst findITerm A]
        } elseif {[regexp {^ICG} $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            break
        }
    }
    set ports {}
    set frontier [list $inst]
    for {set level 0} {$level < 6 && [llength $frontier]} {incr level} {
        set next {}
        foreach cell $frontier {
            foreach input [$cell getITerms] {
                if {[$input isOutputSignal] || [$input getSigType] in {POWER GROUND}} continue
                set net [$input getNet]
                if {$net eq "NULL"} continue
                foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
                set driver [net_driver $net]
                if {$driver ne ""} { lappend next [$driver getInst] }
            }
        }
        set frontier $next
    }
    foreach clock {clk_core clk_rx} {
        if {$clock in $ports && "scan_clk" in $ports} { return $clock }
    }
    return ""
}

if {[info exists ::env(FLOW_GRADE)]} {
    source $::env(FLOW_GRADE)
}
