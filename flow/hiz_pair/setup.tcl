# The four-lane block's settings, with what the pair's floorplan, grid and tree set again
# (floorplan notes, Dual-unit cluster).
source flow/hiz_cull/setup.tcl

# LIBRARIES
# The units are one hard macro, read from the abstract and timing views that the level names.
set macro_masters {hiz_cull}
set macro_views_from_level 1

# FLOORPLAN
set unit_side 185.76
set unit_pitch 240.0                 ;# origin to origin, 5,000 M4 tracks and six bump pitches
set west_width 41.04                 ;# die edge to u_even and u_odd, with the VDD feed column
set east_width 38.88
set south_width 41.04                ;# die edge to u_even, with a feed row
set north_width 38.88                ;# u_odd to die edge, with a feed row
set core_margin 2.16
set macro_halo {1.62 1.08}           ;# x y, rows kept clear around each unit
set row_min_width 14.0
set broadcast_fence_height 60.0      ;# the broadcast stage in the east channel, during global placement

# POWER GRID
# Channel straps continue the units' M7 straps on the same pitch, and the pair's feed points
# continue the units' own (signoff/power.toml) on one bump grid.
set feed_edge_min 10.0               ;# outer feed columns and rows at least this far inside the core

# SCAN
# Each chain runs through u_even and u_odd before the pair's own flops, so it starts at u_odd's
# scan_out pin rather than at the scan_in port, and the pair's part ends at the scan_out port.
# Scan added after synthesis may rewire only the ports, so the pair's flops cannot stand ahead of
# a unit's scan_in pin.
set scan_chain_head {u_odd scan_out}
set scan_tail_near_port 1            ;# each chain's last flop is the one of its clock nearest its scan_out port

# PLACEMENT
# Data inputs go straight into the capture registers, so their buffers can be delay cells. Each
# valid input passes one gate into its flag, which takes the hold repair's own choice.
set port_delay_pattern {^(dep_data|dep_ann_(tile|epoch|func)|prim_data)}
set keep_port_buffers 1              ;# every port's buffer stays at its pin through the repairs

# SPARES
set spare_cells 0                    ;# the pair has no metal-only change planned

# REPAIR
set port_reference_on_wires 1        ;# picked again on the routed wires, as sign-off picks it
set routed_setup_margin 30           ;# sign-off's extraction reads the long channel wires about 25 ps slower
set eco_hold_rounds 1                 ;# one repair closed the pair's hold (run 038)

# CLOCK TREE
set clock_root_buffer BUFx16f_ASAP7_75t_L   ;# the pair's tree spans some 600 um of channel
set unit_clock_insertion {clk 256 hclk 92}  ;# ps at SS behind the units' pins: release 1.6's register mean (floorplan notes)
set register_early_limit 30.0        ;# ps at SS that a pair register may stand ahead of the pair's mean
set reset_trunk_buffer BUFx12f_ASAP7_75t_L  ;# the resets to u_odd, on the clock trunks' points
set clock_string_step 105.0          ;# um, a one-load clock wire's slew goes with its length squared: 74.7 ps at 124 um in run 035
