# The four-lane block's settings, with only what the two-lane floorplan derives set again
# (floorplan notes, Two-lane derivative).
source flow/hiz_cull/setup.tcl

# FLOORPLAN
set core_side 179.28                 ;# 664 rows, 3320 sites
set channel_width 23.328             ;# one lane in each channel, pins 3 um clear of the state macros

# CLOCK TREE
set clock_tree_slew 70                ;# leaf aim nearer the limit (floorplan notes, Two-lane derivative)
