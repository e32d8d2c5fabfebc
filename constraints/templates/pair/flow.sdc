# The layout flow times functional mode with scan_en free, so that the shift paths and the scan_en
# tree get hold repair in the same session.
set ::scan_en_free 1

# The flow reads this file again after the tree, over the first reading. scan_en's delays are
# cleared first then, or the functional delay against clk alone would oust the one against hclk.
if {[info exists ::scan_en_shift_delays]} {
    unset_input_delay -clock [get_clocks clk] [get_ports scan_en]
    unset_input_delay -clock [get_clocks hclk] [get_ports scan_en]
}
source @CONSTRAINTS@/func.sdc

# SCAN ENABLE AT THE SHIFT PERIOD
# scan_en takes the shift mode's delay against each clock, so that every SE pin, clock gate and
# unit scan pin is timed against its own clock.
set_input_delay {*}$core -max 5000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set ::scan_en_shift_delays 1

# scan_en changes only while both clocks run at the shift period of 10 ns, and functional mode
# holds it low. Its setup checks move to the most whole cycles that stay within 10 ns, which are
# @SCAN_EN_CORE_CYCLES@ core cycles (@SCAN_EN_CORE_SPAN@ ps) and @SCAN_EN_FABRIC_CYCLES@ fabric cycles, and its hold checks back to
# the launch edge, as sign-off's shift mode times the same paths at 10 ns.
set_multicycle_path -setup @SCAN_EN_CORE_CYCLES@ -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold @SCAN_EN_CORE_HOLD@ -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -setup @SCAN_EN_FABRIC_CYCLES@ -from [get_ports scan_en] -to [get_clocks hclk]
set_multicycle_path -hold @SCAN_EN_FABRIC_HOLD@ -from [get_ports scan_en] -to [get_clocks hclk]

# The delay against one clock reaches the other clock's registers and unit pins too. Sign-off's
# shift mode times those pairings at 10 ns, while here they would fall under the functional
# clock period, so the layout leaves them out.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
