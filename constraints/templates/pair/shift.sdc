# CLOCKS
create_clock -name clk -period @SHIFT_PERIOD@ [get_ports clk]
create_clock -name hclk -period @SHIFT_PERIOD@ [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# CLOCK TRANSITION
# The same table as in functional mode. Sign-off names the corner; other readers get the slow
# limit.
set clock_transition_limits {SS 60 TT 60 FF 85}
set clock_corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "SS"}]
set_max_transition -clock_path [dict get $clock_transition_limits $clock_corner] [get_clocks {clk hclk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The units' SRAMs take twice the cells' derate where the units are timed from their netlists,
# and nothing on the views (functional constraints).
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    set sram [get_lib_cells -quiet */$macro]
    if {[llength $sram]} {
        set_timing_derate -early 0.90 -cell_delay $sram
        set_timing_derate -late 1.10 -cell_delay $sram
    }
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the pair's own registers once the tree is
# built, as in functional mode.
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
# Chains 0 to 14 shift on clk and chain 15 on hclk. Each chain enters u_even at scan_in, runs on
# through u_odd and ends in the pair's own flops before scan_out. scan_en is left free, so the
# shift paths into SI, the capture paths into D and the scan_en tree are all timed at 10 ns.
for {set chain 0} {$chain < 16} {incr chain} {
    set launch [expr {$chain < 15 ? $core : $fabric}]
    set_input_delay {*}$launch -max 5000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$launch -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$launch -max 5000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$launch -min 0 [get_ports "scan_out\[$chain\]"]
}

# scan_en takes a delay against each shift clock, so that every SE pin, clock gate and unit scan
# pin is timed against its own clock.
set_input_delay {*}$core -max 5000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]

# Against the other clock the hold check would compare two clock trees rather than edges that
# meet, so those pairings keep their setup check at 10 ns and lose the hold check.
set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]

# RESETS
# The tester holds rst_n and hresetn inactive while the chains shift and capture. They keep the
# functional bound of one core period to the first synchronizer stages, with no hold check.
set_max_delay @CORE_PERIOD@ -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
