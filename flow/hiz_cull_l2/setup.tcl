# The four-lane block's settings, with only what the two-lane floorplan derives set again
# (floorplan notes, Two-lane derivative).
source flow/hiz_cull/setup.tcl

# FLOORPLAN
set core_side 179.28                 ;# 664 rows, 3320 sites
set channel_width 23.328             ;# one lane in each channel, pins 3 um clear of the state macros

# REPAIR
set port_reference_on_wires 1        ;# picked again on the routed wires, as sign-off picks it
set eco_hold_rounds 2                 ;# once more after power recovery's cells are routed

# CLOCK TREE
set clock_tree_slew 70                ;# leaf aim nearer the limit (floorplan notes, Two-lane derivative)
set clock_trunk_split 1               ;# overloaded nets on the largest buffer are split
set clock_stage_margin 0              ;# the level's tree meets the limit once routed (run 041)
