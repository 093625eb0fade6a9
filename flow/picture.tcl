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
set width [expr {[info exists ::env(FLOW_PICTURE_WIDTH)] ? $::env(FLOW_PICTURE_WIDTH) : 480}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/${name}_picture_full.png

# a second picture with only the macros and the cells that a pattern names, to show where they stand
if {[info exists ::env(FLOW_PICTURE_ONLY)]} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $::env(FLOW_PICTURE_ONLY) [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $build/${name}_picture_only.png
}

# a third picture of an area (x0 y0 x1 y1 in um) with only the cells and wires of listed nets, to
# show a metal change
if {[info exists ::env(FLOW_PICTURE_AREA)] && [info exists ::env(FLOW_PICTURE_NETS)]} {
  set block [ord::get_db_block]
  set list [open $::env(FLOW_PICTURE_NETS)]
  set shown {}
  foreach net_name [split [string trim [read $list]] \n] {
    dict set shown $net_name 1
  }
  close $list
  set keep {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $shown [$net getName]]} {
      foreach iterm [$net getITerms] {
        dict set keep [[$iterm getInst] getName] 1
      }
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $keep [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  save_image -width 480 -area $::env(FLOW_PICTURE_AREA) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $build/${name}_picture_area.png
}
