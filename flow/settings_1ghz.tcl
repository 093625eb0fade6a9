# settings of the 1 GHz grade: the block's settings, then what the grade sets otherwise, by stage;
# scripts/check_floorplan.py reads the source line and the sets alike
source [file join [file dirname [info script]] settings.tcl]

# placement
# at 0.60 the timeout stamps' flop array left one track of M3 over in global routing
set place_density 0.58

# spare cells
# registers of the register file see two clusters within the control reach, and the reach over
# other logic grows to keep the spares under 2% of the cell area
set spare_double_units {u_regs}
set spare_reach 20.5

# clock tree
# the link register file's reads were the worst paths with the memories 60 ps ahead, and its
# writes had 100 ps to spare
set memory_clock_advance 80
# the input port's registers sit 70 ps ahead of the mean, for hold at the fragment input
set early_clock_advance 70

# repair
# the flow's extraction reads the port input paths about 8 ps more hopeful than sign-off at the
# fast corner, so hold is repaired to 12 ps in the grade
set hold_margin 12
