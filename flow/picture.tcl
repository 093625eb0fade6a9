set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set memories [open $::env(MEMORY_LIST)]
gets $memories
while {[gets $memories line] >= 0} {
  read_lef [lindex [split $line \t] 1]
}
close $memories
set name $::env(FLOW_PICTURE)
read_def $build/$name.def
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/${name}_picture_full.png
