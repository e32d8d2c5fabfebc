# CLOCKS
create_clock -name clk -period @CORE_PERIOD@ [get_ports clk]
create_clock -name hclk -period @FABRIC_PERIOD@ [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# CLOCK TRANSITION
# The unit's table by corner (floorplan notes, scripts/clock_slew_rule.py), which the pair's
# tree meets on its own pins. Sign-off names the corner; other readers get the slow limit.
set clock_transition_limits {SS 60 TT 60 FF 85}
set clock_corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "SS"}]
set_max_transition -clock_path [dict get $clock_transition_limits $clock_corner] [get_clocks {clk hclk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs inside the units have a typical view only. Where the units are timed from their
# netlists they take twice the cells' derate, as in the unit. On the units' views they are not
# instantiated, and an empty list would derate every cell, so the lines are skipped.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    set sram [get_lib_cells -quiet */$macro]
    if {[llength $sram]} {
        set_timing_derate -early 0.90 -cell_delay $sram
        set_timing_derate -late 1.10 -cell_delay $sram
    }
}

# MODE
# Functional mode holds scan_en low. The layout flow sets scan_en_free to leave it free, so that
# the shift paths are timed and get hold repair there.
if {!([info exists ::scan_en_free] && $::scan_en_free)} {
    set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the pair's own registers once the tree is
# built. The units are macros and do not count. The pair's tree clocks its registers about one
# unit insertion delay after the units' clock pins, so this mean lies near the units' own
# register mean, from which the units' budgets count (floorplan notes, Dual-unit cluster).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# DEPTH RELOAD, WEST, CLK
set_input_delay {*}$core -max 455 [get_ports dep_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports dep_* -filter "direction == input"]
set_output_delay {*}$core -max 455 [get_ports dep_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports dep_* -filter "direction == output"]

# PRIMITIVE INPUT, NORTH, CLK
set_input_delay {*}$core -max 365 [get_ports prim_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports prim_* -filter "direction == input"]
set_output_delay {*}$core -max 365 [get_ports prim_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports prim_* -filter "direction == output"]

# ALLOCATION OUTPUT, EAST, CLK
set_input_delay {*}$core -max 365 [get_ports alloc_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports alloc_* -filter "direction == input"]
set_output_delay {*}$core -max 365 [get_ports alloc_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports alloc_* -filter "direction == output"]

# AHB-LITE SLAVE, SOUTH, HCLK
# The decoder and the response mux are combinational, so these budgets reach the units' pins
# through their views.
set_input_delay {*}$fabric -max 1250 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$fabric -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$fabric -max 1250 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric -min 0 [get_ports ahb_* -filter "direction == output"]

# SCAN, SOUTH
# Chains 0 to 14 shift on clk and chain 15 on hclk.
set_input_delay {*}$core -max 455 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
    set launch [expr {$chain < 15 ? $core : $fabric}]
    set_input_delay {*}$launch -max 455 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$launch -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$launch -max 455 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$launch -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# rst_n and hresetn are asynchronous at the pins. rst_n enters the pair's two-flop synchronizer,
# and both go to both units, whose views check each against clk and hclk because each unit
# synchronizes both into both domains. Each takes the default budget against its own domain's
# clock, counted from the clock's edge at its port: from the pair's register mean it would count
# the pair's whole tree, which stands one unit insertion delay behind the units' clock pins,
# against a bound that leaves out the latency of the first stages, and inside the units that
# latency is the same insertion delay. The bound of one core period to the first stages, without
# a hold check, replaces the capture clock's edge and latency.
set_input_delay -clock clk -max 455 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock hclk -max 455 [get_ports hresetn]
set_input_delay -clock hclk -min 0 [get_ports hresetn]
set_max_delay @CORE_PERIOD@ -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
