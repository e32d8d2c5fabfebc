# CLOCKS
# The copies share the clock pins. Each clock runs through each copy's own tree. The session
# names the copies (top_copies), u_even and u_odd of two units or u_pair of one pair.
create_clock -name clk -period @CORE_PERIOD@ [get_ports clk]
create_clock -name hclk -period @FABRIC_PERIOD@ [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
set_propagated_clock [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their arcs take twice the cells' derate.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# MODE
set_case_analysis 0 [get_ports [lmap copy $::top_copies {string cat ${copy}_scan_en}]]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
source flow/top/reference.tcl

foreach copy $::top_copies {
    set core [copy_reference clk u_$copy]
    set fabric [copy_reference hclk u_$copy]

    # DEPTH RELOAD, WEST, CLK
    budget_inputs $core 455 [get_ports ${copy}_dep_* -filter "direction == input"]
    budget_outputs $core 455 [get_ports ${copy}_dep_* -filter "direction == output"]

    # PRIMITIVE INPUT, NORTH, CLK
    budget_inputs $core 365 [get_ports ${copy}_prim_* -filter "direction == input"]
    budget_outputs $core 365 [get_ports ${copy}_prim_* -filter "direction == output"]

    # ALLOCATION OUTPUT, EAST, CLK
    budget_inputs $core 365 [get_ports ${copy}_alloc_* -filter "direction == input"]
    budget_outputs $core 365 [get_ports ${copy}_alloc_* -filter "direction == output"]

    # AHB-LITE SLAVE, SOUTH, HCLK
    budget_inputs $fabric 1250 [get_ports ${copy}_ahb_* -filter "direction == input"]
    budget_outputs $fabric 1250 [get_ports ${copy}_ahb_* -filter "direction == output"]

    # SCAN, SOUTH
    # Each copy has its own enable and 16 chains. Chains 0 to 14 shift on clk and chain 15 on hclk.
    budget_inputs $core 455 [get_ports ${copy}_scan_en]
    for {set chain 0} {$chain < 16} {incr chain} {
        set launch [expr {$chain < 15 ? $core : $fabric}]
        budget_inputs $launch 455 [get_ports "${copy}_scan_in\[$chain\]"]
        budget_outputs $launch 455 [get_ports "${copy}_scan_out\[$chain\]"]
    }
}

# RESETS
# rst_n and hresetn are shared and asynchronous at the pins. Their budgets count from the first
# copy. The bound of one core period to the first synchronizer stages replaces the capture edge
# in every copy, and the 455 ps budget still counts ahead of it. A block of hardened units
# (top_units) counts them from the clock's edge at the port, as its own constraints do, since its
# registers stand one unit insertion delay behind the units' clock pins.
if {[llength $::top_units]} {
    set_input_delay -clock clk -max 455 [get_ports rst_n]
    set_input_delay -clock clk -min 0 [get_ports rst_n]
    set_input_delay -clock hclk -max 455 [get_ports hresetn]
    set_input_delay -clock hclk -min 0 [get_ports hresetn]
} else {
    set first u_[lindex $::top_copies 0]
    budget_inputs [copy_reference clk $first] 455 [get_ports rst_n]
    budget_inputs [copy_reference hclk $first] 455 [get_ports hresetn]
}
set_max_delay @CORE_PERIOD@ -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# AHB HANDSHAKE BETWEEN CLK AND HCLK
# Every path between the clocks lies inside a unit, behind its synchronizers, and keeps the
# unit's datapath bound of one core period without a hold check.
set_max_delay @CORE_PERIOD@ -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay @CORE_PERIOD@ -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
