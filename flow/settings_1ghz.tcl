# settings of the 1 GHz grade: the block's settings, then what the grade sets otherwise, by stage;
# scripts/check_floorplan.py reads the source line and the sets alike
source [file join [file dirname [info script]] settings.tcl]

# placement
set place_density 0.58

# spare cells: registers of the register file see two clusters within the control reach
set spare_double_units {u_regs}
set spare_reach 20.5

# clock tree and repair
# the flow's extraction reads the port input paths about 8 ps more hopeful than sign-off at the
# fast corner, so hold is repaired to 12 ps in the grade
set hold_margin 12
