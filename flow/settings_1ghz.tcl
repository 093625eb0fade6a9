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

# repair
# the flow's extraction reads hold up to 11 ps more hopeful than sign-off at the fast corner, so
# hold is repaired to 12 ps in the grade; the fragment inputs get more in the flow's constraints
set hold_margin 12
# repair stops at zero slack by the flow's reading, which left the logic behind the link reads
# 20 ps slower than it could be, so setup is repaired to 15 ps
set setup_margin 15
