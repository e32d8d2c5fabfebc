# CLOCKS
create_clock -name clk -period @CORE_PERIOD@ [get_ports clk]
create_clock -name hclk -period @FABRIC_PERIOD@ [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# CLOCK TRANSITION
# Every pin on the clock paths, by corner, at the largest slew that lets no register's
# clock-to-output plus setup, and no clock gate's delay, grow more than 8 ps over its value at 30 ps
# (floorplan notes, scripts/clock_slew_rule.py). Both modes carry the same table. Sign-off names
# the corner; other readers get the slow limit.
set clock_transition_limits {SS 60 TT 60 FF 85}
set clock_corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "SS"}]
set_max_transition -clock_path [dict get $clock_transition_limits $clock_corner] [get_clocks {clk hclk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their arcs take twice the cells' derate.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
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

# Port budgets count from the mean clock arrival at the registers once the tree is built.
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
# rst_n and hresetn are asynchronous at the pins and enter two-flop synchronizers in both domains.
# Each takes the default budget against its own domain's clock, so that no input is left without a
# delay. The bound of one core period to the first stages, without a hold check, replaces the
# capture clock's edge and latency but not that budget: the 455 ps input delay still counts from
# the mean register arrival, so a deeper tree takes margin from these paths one for one.
set_input_delay {*}$core -max 455 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max 455 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]
set_max_delay @CORE_PERIOD@ -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# AHB HANDSHAKE BETWEEN CLK AND HCLK
# The request and acknowledge toggles cross through two-flop synchronizers, and the held address,
# write data and read data are sampled only after the synchronized toggle. Every path between the
# clocks therefore gets a datapath bound of one core period and no hold check.
set_max_delay @CORE_PERIOD@ -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay @CORE_PERIOD@ -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
