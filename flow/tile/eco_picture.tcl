# the tile after its ECO with the added cells highlighted
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

set file [open $::env(ADDED)]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
    regsub -all {[][$.^()*+?{}|\\]} [string map {\\ ""} $name] {\\&} pattern
    select -type Inst -name "^$pattern\$" -highlight 0
}
puts "picture: [llength $names] added cells highlighted"
save_image -resolution $::env(RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(IMAGE)
