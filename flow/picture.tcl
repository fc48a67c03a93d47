# draws a stage from its DEF, since the router writes no picture
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# supply wires hide the cells at this scale
set area {}
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
    set area [list -area $::env(AREA)]
}
save_image -resolution $::env(RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    {*}$area $::env(IMAGE)
