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

# Cells and macros, no fill of the supply straps
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
save_image -resolution 0.25 $::env(LAYOUT_PICTURE)
