# LIBRARIES
set vt_flavours {L R SL}
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
set liberty_groups {AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SEQ_%_nldm_220123 SIMPLE_%_nldm_211120}
set corners {slow SS fast FF}
set dont_use {}
lappend dont_use *x1p*_ASAP7*        ;# fractional drives, barred as in the platform: synthesis maps without them
lappend dont_use *xp*_ASAP7*         ;# and their pin access is untried here; the delay cells are freed below
lappend dont_use SDF*                ;# scan flops come from the scan script alone
lappend dont_use ICG*                ;# clock gates come from the netlist alone
lappend dont_use DFFHQx4*            ;# no scan twin
set hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}   ;# for hold repair at global route

# REPORTS
set slow_corner slow
set timing_report_paths 20

# FLOORPLAN
set site asap7sc7p5t
set core_side 181.44                 ;# 672 rows, 3360 sites
set core_margin 2.16
set west_width 17.28
set channel_width 25.38
set spine_width 30.24
set macro_halo {1.62 1.08}           ;# x y, rows kept clear around every macro
set macro_stack_gap 0.48             ;# between macros of a column, 10 M4 tracks
set macro_side_gap 0.54              ;# between macros side by side, 10 sites
set row_min_width 14.0               ;# shorter row pieces get no tap
set lane_fences 0                    ;# off: run 005 found no gain for 22% more wire

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 3.0

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# POWER GRID
# Strap centres from the core's lower left corner, VSS half a pitch after VDD. M6 straps lie
# centred on M1 rails of their own net (VDD on odd row boundaries), so that they block no via
# stack from an M7 strap to a rail of the other net.
set m7_strap_width 0.64                ;# widest that the deck allows (M7.W.2)
set m7_strap_pitch 8.0
set m7_strap_offset 2.0
set row_end_reach 3.0                ;# a strap of each net this near every row end
set row_end_strap_width 0.160         ;# narrowest legal width, to keep M7 under 25% (floorplan notes)
set m6_strap_width 0.288
set m6_strap_pitch 3.78                ;# 14 rows
set m6_strap_offset 4.05
set m6_strap_shift 1.89              ;# VSS 7 rows above VDD
set m6_stack_cuts 1                  ;# cuts in a row of each stack into M6
set shadowed_stack_steps {-2.0 2.0}   ;# um from each full-width M7 strap, for more stacks on a shadowed rail
set m5_macro_strap_width 0.216
set m5_macro_strap_pitch 8.0
set m5_macro_strap_offset 2.0       ;# from each macro's own corner
set feed_pitch 40.0

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# SCAN
set scan_chains 16
set scan_clock_chains {clk 15 hclk 1}
set scan_enable scan_en
set scan_flop {^DFFHQNx(\d)_ASAP7_75t_(\w+)$}
set scan_twin {SDFHx\1_ASAP7_75t_\2}
set sync_first_stage {(^|\.)stage1($|[^A-Za-z0-9_])}   ;# inside sync_2ff and reset_sync
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# PLACEMENT
set place_density 0.62
set port_delay_pattern {^(dep|prim)_}   ;# input ports whose buffers are delay cells (floorplan notes)
set port_delay_cell HB2xp67_ASAP7_75t_R

# SPARES
# Sizes and kinds are derived in the floorplan notes. The mux is an AO22 with a spare inverter on
# its select, since the library has no two-input mux.
set spare_pitch 30.24                ;# grid rows, 112 cell rows apart
set spare_span_min 8.0               ;# narrower spans of free rows get no cluster
set spare_control_pattern {^(u_walker|u_interlock|u_retire|u_sequencer|u_writer|u_queue|u_regs|u_ahb)\.}
set spare_control_radius 10.0        ;# half the side of the square searched at a half-pitch row
set spare_control_min 150            ;# control cells in that square for a cluster there
set spare_tie TIELOx1_ASAP7_75t_R
set spare_flop SDFHx1_ASAP7_75t_R
set spare_gate ICGx2_ASAP7_75t_R             ;# a group's clock net spans its clusters (floorplan notes)
set spare_gate_split 1              ;# the core clock's clusters in four groups by quadrant, else one
set spare_kinds {
  INVx2_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  XNOR2x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  TIEHIx1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 2
}

# REPAIR
set setup_margin 5
set clock_setup_margin 30            ;# kept above the later repairs' aim (floorplan notes)
set slew_margin 15                   ;# percent of each Liberty limit kept in hand (floorplan notes)
set capacitance_margin 15
set power_recovery_percent 100       ;# of the paths with slack, in the routed repair
set power_recovery_margin 15         ;# ps of setup at SS kept on every path that gives slack back
set clock_slew_margin 4              ;# ps under the clock-path limit at the routed repair, for the final extraction
set hold_margin 8                    ;# wires and port reference against sign-off (floorplan notes)
set port_reference_on_wires 1        ;# port budgets' reference register picked again on the wires (floorplan notes)
set eco_hold_rounds 2                 ;# once more after power recovery's cells are routed
set hold_buffer_percent 50
set hold_repair_options {}

# CLOCK TREE
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx8_ASAP7_75t_L   ;# every gated net's root too, so kept small (floorplan notes)
set clock_leaf_buffer BUFx4f_ASAP7_75t_L
set clock_tree_options {}
set clock_tree_slew 80                ;# the builder's leaf aim, not the limit (floorplan notes)
set hang_macro_clocks 0                ;# the tree builder sets the SRAMs among the registers (run 006)
set clock_trunk_split 0               ;# overloaded nets on the largest buffer take repeaters (floorplan notes)
set clock_stage_margin 4              ;# ps under the limit for the trunk drive; routing read a leaf net 7 ps slower (run 040)

# GLOBAL ROUTE
set routing_adjustment 0.25
set routing_layer_adjustments {}     ;# layer and share, from the congestion map

# DETAILED ROUTE
set route_iterations 64

# FILL
set fill_cells {}
foreach vt $vt_flavours {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
