# CLOCKS
# The copies share the clock pins, and both clocks shift at 100 MHz.
create_clock -name clk -period @SHIFT_PERIOD@ [get_ports clk]
create_clock -name hclk -period @SHIFT_PERIOD@ [get_ports hclk]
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

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
source flow/top/reference.tcl

foreach copy $::top_copies {
    set core [copy_reference clk u_$copy]
    set fabric [copy_reference hclk u_$copy]

    # CORE PORTS, CLK
    budget_inputs $core 5000 [get_ports "${copy}_dep_* ${copy}_prim_* ${copy}_alloc_*" -filter "direction == input"]
    budget_outputs $core 5000 [get_ports "${copy}_dep_* ${copy}_prim_* ${copy}_alloc_*" -filter "direction == output"]

    # AHB-LITE SLAVE, HCLK
    budget_inputs $fabric 5000 [get_ports ${copy}_ahb_* -filter "direction == input"]
    budget_outputs $fabric 5000 [get_ports ${copy}_ahb_* -filter "direction == output"]

    # SCAN
    # Each copy shifts its own 16 chains from its own enable, which the GPU's test controller
    # drives for both. Chains 0 to 14 shift on clk and chain 15 on hclk.
    for {set chain 0} {$chain < 16} {incr chain} {
        set launch [expr {$chain < 15 ? $core : $fabric}]
        budget_inputs $launch 5000 [get_ports "${copy}_scan_in\[$chain\]"]
        budget_outputs $launch 5000 [get_ports "${copy}_scan_out\[$chain\]"]
    }

    # The enable takes a delay against each shift clock, so that every SE pin and clock gate is
    # timed against its own clock. Against the other clock its hold check would compare two
    # clock trees rather than edges that meet, so those pairings keep only their setup check.
    budget_inputs $core 5000 [get_ports ${copy}_scan_en]
    budget_inputs $fabric 5000 [get_ports ${copy}_scan_en] -add_delay
    set_false_path -hold -from [get_clocks clk] -through [get_ports ${copy}_scan_en] -to [get_clocks hclk]
    set_false_path -hold -from [get_clocks hclk] -through [get_ports ${copy}_scan_en] -to [get_clocks clk]
}

# RESETS
# The tester holds rst_n and hresetn inactive while the chains shift and capture. They stay
# asynchronous inputs with a bound of one core period to the first synchronizer stages.
set_max_delay @CORE_PERIOD@ -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# CROSSINGS BETWEEN CLK AND HCLK
# The capture cycles keep the functional crossings' datapath bound without a hold check. The
# exceptions start at the registers, because scan_en is no crossing. On the views the crossings
# lie inside each view, and the timer counts a view among the registers of both clocks, so the
# views (cells named after the block, top_design) are left out here. Taken in, they put the
# @CORE_PERIOD@ ps bound and no hold check on every output.
set hclk_registers [get_cells -quiet [all_registers -clock hclk] -filter "ref_name != $::top_design"]
set clk_registers [get_cells -quiet [all_registers -clock clk] -filter "ref_name != $::top_design"]
if {[llength $hclk_registers] && [llength $clk_registers]} {
    set_max_delay @CORE_PERIOD@ -ignore_clock_latency -from $hclk_registers -to [get_clocks clk]
    set_max_delay @CORE_PERIOD@ -ignore_clock_latency -from $clk_registers -to [get_clocks hclk]
    set_false_path -hold -from $hclk_registers -to [get_clocks clk]
    set_false_path -hold -from $clk_registers -to [get_clocks hclk]
}
