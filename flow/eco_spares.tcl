# Release 1.2 ECO, first step: ignored configuration writes join the discarded-word count,
# built from spare cells on the release 1.1 layout. Nothing is placed, moved or resized here.

source [file join [file dirname [info script]] spare_eco.tcl]

# Nets that the change joins
# The comparison of the patched synthesis with release 1.1 names these nets of
# the release 1.1 layout.
set address_bit2_low  [design_net _011138_ {u_elastic.word_data\[2\]$_DFFE_PP_} QN]
set address_bit3_low  [design_net _011139_ {u_elastic.word_data\[3\]$_DFFE_PP_} QN]
set address_high_zero [design_net _018398_ _050598_ Y]
set config_valid      [design_net _018359_ _050559_ Y]
set config_decode     [design_net _018361_ _050561_ Y]
set count_not_full    [design_net _021334_ _053533_ Y]
set discard_count     [design_net _021336_ remap4602 Y]

# Timing of the joined paths before the change
set joined [list $address_bit2_low $address_bit3_low $address_high_zero $config_valid $config_decode \
    $count_not_full $discard_count]
report_through $joined $report_dir/7_1_before.txt
report_checks -through [get_nets [$discard_count getName]] -path_delay max -corner ss -format full_clock_expanded \
    -fields {capacitance slew fanout input_pin} > $report_dir/7_1_before_path.txt

# Spare cells, from the plan that placement wrote
set spares [read_spare_plan $::env(SPARE_PLAN)]
set used [open $out_dir/spares_used.csv w]
puts $used "instance,cell,cluster,function,pin,net"

# The gates
# ignored = config_valid & !(address[7:2] == 0 | decode_control of a core in range)
# count   = discard_count | (ignored & count_not_full), where discard_count is
#           release 1.1's enable: a discarded trace word while not saturated
# Address bits 3:2 zero
set address_low_zero [new_net eco_address_low_zero]
connect_spare and2 [joined_point [list $address_bit2_low $address_bit3_low $address_high_zero]] \
    "address bits 3:2 zero" [dict create A $address_bit2_low B $address_bit3_low Y $address_low_zero]

# No register at the address: not 8'h00 to 8'h03, not decode_control in range
set address_unclaimed [new_net eco_address_unclaimed]
connect_spare aoi21 [joined_point [list $address_low_zero $address_high_zero $config_decode]] \
    "no register at the address" [dict create A1 $address_low_zero A2 $address_high_zero B $config_decode \
    Y $address_unclaimed]

# Ignored configuration write
set config_ignored [new_net eco_config_ignored]
connect_spare and2 [joined_point [list $config_valid $address_unclaimed $discard_count]] \
    "ignored configuration write" [dict create A $config_valid B $address_unclaimed Y $config_ignored]

# The counter's enable moves to the inverter's output: every load of release
# 1.1's enable but the new gate's own input goes there.
set count_loads [lmap iterm [$discard_count getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
}]
# Inverted count enable
set count_low [new_net eco_discard_count_n]
connect_spare aoi21 [joined_point [list $discard_count $count_not_full]] \
    "inverted count enable" [dict create A1 $config_ignored A2 $count_not_full B $discard_count Y $count_low]

# Count enable, which takes the old enable's loads
set count_enable [new_net eco_discard_count]
foreach iterm $count_loads {
    $iterm disconnect
    $iterm connect $count_enable
}
connect_spare inv [joined_point [list $count_low $count_enable]] "count enable" [dict create A $count_low Y $count_enable]
close $used

finish_connect
