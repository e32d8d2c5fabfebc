# CLOCKS
create_clock -name clk -period @SHIFT_PERIOD@ [get_ports clk]
create_clock -name hclk -period @SHIFT_PERIOD@ [get_ports hclk]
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

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# CORE PORTS, CLK
set core_inputs [get_ports {dep_* prim_* alloc_*} -filter "direction == input"]
set core_outputs [get_ports {dep_* prim_* alloc_*} -filter "direction == output"]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AHB-LITE SLAVE, HCLK
set_input_delay {*}$fabric -max 5000 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$fabric -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$fabric -max 5000 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric -min 0 [get_ports ahb_* -filter "direction == output"]

# SCAN
# Chains 0 to 14 shift on clk and chain 15 on hclk. scan_en is left free, so the shift paths into
# SI, the capture paths into D and the scan_en tree into every SE pin are all timed at 10 ns.
for {set chain 0} {$chain < 16} {incr chain} {
    set launch [expr {$chain < 15 ? $core : $fabric}]
    set_input_delay {*}$launch -max 5000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$launch -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$launch -max 5000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$launch -min 0 [get_ports "scan_out\[$chain\]"]
}

# Every SE pin and clock gate is timed against its own shift clock, so scan_en takes a delay
# against each: chains 0 to 14 and the clk gates are timed against clk, chain 15 and the hclk
# gates against hclk.
set_input_delay {*}$core -max 5000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]

# Each register's hold on scan_en is checked against its own clock. Against the other clock the
# check would compare two clock trees (about 260 ps of latency on clk and 85 ps on hclk at SS)
# rather than edges that meet, so those pairings keep their setup check at 10 ns and lose the
# hold check.
set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]

# RESETS
# The reset inputs enter two-flop synchronizers, as in functional mode. They take no input delay
# here, because the tester holds them inactive while the chains shift and capture. The bound of
# one functional core period to the first stages, with no hold check, keeps them timed as
# asynchronous inputs, the same bound as in functional mode.
set_max_delay @CORE_PERIOD@ -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# CROSSINGS BETWEEN CLK AND HCLK
# The two clocks are asynchronous in shift mode too, and no chain crosses between them. In the
# capture cycles the functional crossings (handshake toggles through synchronizers, held request
# and read data) are those of functional mode, so they keep its datapath bound and have no hold
# check. These exceptions start at the registers, because scan_en is no crossing: its delay
# against one clock is timed at the other clock's registers as a 10 ns path, and would never
# meet the @CORE_PERIOD@ ps bound after its 5 ns input delay.
set_max_delay @CORE_PERIOD@ -ignore_clock_latency -from [all_registers -clock hclk] -to [get_clocks clk]
set_max_delay @CORE_PERIOD@ -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks hclk]
set_false_path -hold -from [all_registers -clock hclk] -to [get_clocks clk]
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks hclk]
